signoff-09: whole sign-off run on patch-01
==========================================

One whole ``signoff run signoff/durian_ssc.toml -j 12 --record`` was made on
patch-01, the patched layout that commit 40c6d42 builds in ``build/flow``,
once the rule report read 0 / 0 / 0 / 0 and the ``frozen`` check had passed
with ``--only``. It took 38 minutes, with a CI run beside it for part of
the time, and rewrote ``runs/signoff.csv``. Every check passed::

    PASS  frozen       7 of 7 items passed, 336 s
            note: placement: frozen.except allows 42 changes
            note: clock_tree: frozen.except allows 72 changes
    PASS  rtl          7 of 7 items passed, 1494 s
    SIGNOFF PASS durian_ssc: 30 passed; not applicable: rebuilt, levels, faults, record

=================  =========================================================
check              figures
=================  =========================================================
frozen             ports, placement, clock tree, pins, pin order and outline
                   unchanged but for the listed cells; cells added 570,
                   removed 42, resized 0, moved 0; nets rerouted 273
slack              45 of 45; setup func ss +0.462, tt +3.911, ff +4.922 ns;
                   hold func ss +0.521, tt +0.206, ff +0.094 ns; shift setup
                   ss +2.360 ns. The worst ss setup path is now the patch's
                   ``first_index[1]`` to ``spacing_inside`` of channel 1
clocks             22 of 22; mean arrival clk_core 3.105 / 1.727 / 1.162 ns
                   (ss / tt / ff), skew 0.536 ns, clock-pin slew 125.3 ps,
                   port registers within 0.290 ns of the mean arrival
electrical         19 of 19
ir, power          1.07% (17.1 mV); 93.9 mW in the workload
coverage           lines 95.5%, branches 94.1%
mutants            29 of 30 and 16 of 20, also by the bench runs alone
equiv, rtl         pass; rtl rests 800 of 22,252 compare points on random runs
routing, drc, lvs  pass; antenna pass
size               46,587 cells after synthesis, 52,631 placed
=================  =========================================================

Against signoff-08 on route-20 the recorded figures moved by less than 2%:
setup slack 0.465 to 0.462 ns, cell area 563,647 to 569,088 um2, power
93.85 to 93.86 mW, wire length 2.594 to 2.603 m, synthesized cells 46,424
to 46,587. The project's own reports on patch-01 give the trunk rule 0
segments off met3/met4 and 0 too close, and the clock's latest arrival
3.418 ns and skew 0.570 ns (``runs/patch-01.rst``).
