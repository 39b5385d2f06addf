signoff-07: whole sign-off run on route-16
==========================================

One whole ``signoff run signoff/durian_ssc.toml -j 14 --record`` was made on
route-16, the layout that commit 3105cab builds in ``build/flow``. It took
26 minutes and wrote ``runs/signoff.csv``, which the release run compares
its figures with. Every check passed::

    PASS  rtl          7 of 7 items passed, 1210 s
            note: not a full proof: 799 of 22252 compare points rest on 20000 random cycles
    SIGNOFF PASS durian_ssc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=================  =========================================================
check              figures
=================  =========================================================
slack              45 of 45; setup func ss +0.383, tt +3.866, ff +4.895 ns;
                   hold func ss +0.519, tt +0.198, ff +0.088 ns; shift setup
                   ss +2.106 ns
clocks             22 of 22; mean arrival clk_core 3.139 / 1.748 / 1.174 ns
                   (ss / tt / ff), skew 0.527 ns, clock-pin slew 124.3 ps,
                   port registers within 0.263 ns of the mean arrival
ir, power          1.07% (17.1 mV); 93.8 mW in the workload, 48.0 mW of it
                   the SRAMs' figure
coverage           lines 95.5%, branches 94.0%
mutants            29 of 30 and 16 of 20, also by the bench runs alone
routing, drc, lvs  pass; antenna pass
size               46,424 cells after synthesis, 51,968 placed
=================  =========================================================

Against signoff-06 on route-15 the setup slack at the slow corner fell from
+0.967 to +0.383 ns with the tree's shorter aim, and the mean arrival from
3.259 to 3.139 ns. The project's own reports on route-16 give the clock's
latest arrival 3.482 ns and skew 0.546 ns, and the trunk rule 16 segments off
met3/met4 and 4 too close (``runs/route-16.rst``).
