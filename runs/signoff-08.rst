signoff-08: whole sign-off run on route-20
==========================================

One whole ``signoff run signoff/durian_ssc.toml -j 14 --record`` was made on
route-20, the layout that commit 43b6ad8 builds in ``build/flow``. It took
28 minutes and wrote ``runs/signoff.csv``, which the release run compares
its figures with. Every check passed::

    PASS  rtl          7 of 7 items passed, 1261 s
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS durian_ssc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=================  =========================================================
check              figures
=================  =========================================================
slack              45 of 45; setup func ss +0.465, tt +3.911, ff +4.922 ns;
                   hold func ss +0.521, tt +0.206, ff +0.094 ns; shift setup
                   ss +2.360 ns
clocks             22 of 22; mean arrival clk_core 3.102 / 1.725 / 1.161 ns
                   (ss / tt / ff), skew 0.536 ns, clock-pin slew 125.3 ps,
                   port registers within 0.289 ns of the mean arrival
electrical         19 of 19
ir, power          1.07% (17.1 mV); 93.8 mW in the workload
coverage           lines 95.5%, branches 94.0%
mutants            29 of 30 and 16 of 20, also by the bench runs alone
routing, drc, lvs  pass; antenna pass
size               46,424 cells after synthesis, 52,103 placed
=================  =========================================================

The project's own reports on route-20 give the trunk rule 0 segments off
met3/met4 and 0 too close, and the clock's latest arrival 3.416 ns and skew
0.569 ns (``runs/route-20.rst``).

Two earlier whole runs of this release were stopped once a check had failed.
On route-18 the electrical check failed on two SRAM address pins
(``runs/route-19.rst``), and on route-19 the antenna check failed on one net
into an SRAM pin (``runs/route-20.rst``). The rtl, drc and lvs checks of
those runs were not all reached.
