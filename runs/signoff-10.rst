signoff-10: whole sign-off runs of the three configurations
===========================================================

Once the engineering changes stood in ``eco/``, each configuration was run
on the layouts that commits 4643e43 to ec901a3 build in ``build/flow``:
``signoff/durian_ssc.toml`` on the frozen design (route-20),
``signoff/durian_ssc_eco1.toml`` on patch-01 and
``signoff/durian_ssc_eco2.toml`` on metal-01, the last with ``--record``.

Frozen design
-------------

``signoff run signoff/durian_ssc.toml -j 4`` took 75 minutes beside the
other runs, and every check passed::

    N/A   frozen       the configuration freezes nothing
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS durian_ssc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures are release 1.2's (signoff-08): setup +0.465 / +3.911 / +4.922
ns (ss / tt / ff), hold +0.521 / +0.206 / +0.094 ns, 46,424 cells after
synthesis, 93.8 mW, 1.07% of drop. The record rows of ``durian_ssc`` are
therefore release 1.2's, and held within 2%. The mutant survivors are
release 1.2's: 27 of the draw over all modules, 90, 92, 94 and 97 of the
control draw.

First change
------------

The whole run of ``signoff/durian_ssc_eco1.toml`` on patch-01 stopped after
its drc check, when the run's process ended with no verdict beside other
runs, so the rest was run again with ``--only
gatesim,mutants,rtl,goals,record``. Every check that ran passed:

* whole run: lock, design, size, structure, crossings, antenna, equiv,
  grid, frozen (7 of 7), coverage, placement, bench, lvs, electrical,
  parasitics, slack (45 of 45), corners, macros, routing, power,
  exceptions, constrained, clocks, sdc, ir and drc (3 of 3);
* second run: gatesim (24 of 24), mutants (2 of 2) and rtl (7 of 7).

The goals and record checks need the figures of the other checks and
could not be judged by the second run alone (``the checks that ran gave no
figure``). The layout is byte for byte release 1.3's, whose whole run is
signoff-09, and the release runs judge every check of it again
(``runs/release-1.4.rst``).

Second change
-------------

``signoff run signoff/durian_ssc_eco2.toml -j 8 --record`` took 36 minutes
and wrote the 15 record rows of ``durian_ssc_eco2``::

    PASS  equiv        6 of 6 items passed, 292 s
    PASS  frozen       10 of 10 items passed, 394 s
    PASS  rtl          7 of 7 items passed, 2049 s
    PASS  drc          3 of 3 items passed, 2160 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS durian_ssc_eco2: 30 passed; not applicable: rebuilt, levels, faults, record

=================  =========================================================
check              figures
=================  =========================================================
frozen             base layers, ports, pins, pin order, outline, clock tree,
                   via3, met4, via4 and met5 unchanged; cells added 0,
                   removed 0, resized 0, moved 0; nets rerouted 4
slack              45 of 45; setup func ss +0.462, tt +3.911, ff +4.922 ns;
                   hold func ss +0.521, tt +0.206, ff +0.094 ns; shift setup
                   ss +2.360 ns
clocks             mean arrival clk_core 3.105 ns, skew 0.536 ns, clock-pin
                   slew 125.3 ps, port registers within 0.290 ns of the mean
ir, power          1.07% (17.1 mV); 93.9 mW in the workload
coverage           lines 95.5%, branches 93.9% by the design's own runs
mutants            29 of 30 and 16 of 20; survivors 27; 90, 93, 94, 97
equiv, rtl         pass; rtl rests 805 of 22,252 compare points on random runs
size               46,705 cells after synthesis, 52,631 placed
=================  =========================================================

Against patch-01 (signoff-09) only the synthesized cell count moved, from
46,587 to 46,705 (0.25%), since the change is synthesized afresh. Every
figure of the layout is patch-01's to the last digit recorded. The project's
own reports on metal-01 give the rule report 0 / 0 / 0 / 0 and the clock's
latest arrival 3.418 ns and skew 0.570 ns (``runs/metal-01.rst``).
