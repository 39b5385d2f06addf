signoff-12: whole sign-off runs of the fourth change
====================================================

``signoff/durian_ssc_eco4.toml`` was run on route-22, the layout that
commit fa3a781 builds in ``build/flow/04_ack_and_lock``. The configuration
is the third change's with the fourth change's source copy and layout, and
the bench case ``half_sample`` as an extra bench run.

A first run of the quick checks (``--only lock,design,bench,coverage,mutants``)
on commit a92e43c passed, but mutant 24 of the draw over all modules
(``pending_seq`` bit 7 stuck at 1) survived, because reader 0 of ``lpos``
no longer had a valid first frame (``runs/route-22.rst``). Commit fa3a781
moved that reader's start.

``signoff run signoff/durian_ssc_eco4.toml --record -j 8`` on fa3a781 took
about 28 minutes beside a clean build, wrote the 15 rows of
``durian_ssc_eco4`` to ``runs/signoff.csv``, and passed::

    PASS  mutants      2 of 2 items passed, 1147 s
    PASS  drc          3 of 3 items passed, 1390 s
    PASS  rtl          7 of 7 items passed, 1643 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS durian_ssc_eco4: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Figures
-------

==================================  ==================================
figure                              route-22
==================================  ==================================
setup, func, ss / tt / ff           +0.572 / +3.940 / +4.921 ns
setup, shift, ss                    +3.791 ns
hold, ss / tt / ff                  +0.471 / +0.190 / +0.085 ns
core mean arrival, skew (sign-off)  3.058 ns, 0.499 ns
clock-pin slew, typical             123.2 ps
port registers from the mean        within 0.245 ns
cells after synthesis               47,397 (7,341 registers)
placed cells, fill excluded         52,842
power, static drop (workload)       94.6 mW, 1.07% (17.1 mV)
coverage, lines and branches        95.9%, 94.3% (design's own runs)
mutants caught                      28 of 30, 15 of 20 (14 by the
                                    design's own runs)
==================================  ==================================

The electrical check holds the 76 listed SRAM address and mask pins to
the constraints' 1.5 ns, because the timer takes no limit on a pin; ``make
sram-slew`` holds them to 0.5 ns (0.382 ns at worst, at ss).

The mutant survivors are 6 and 27 of the draw over all modules and 90,
94, 95, 99 and 110 of the control draw, the same mutants as on the third
change under new numbers. At the release bar, which counts the design's
own runs alone, the control draw stands at 70%, its limit. The directed
runs ``history_read_collision``, ``link_drop_count`` and
``reg_reset_short_pulse`` catch 6, 99 and 110 outside the bench.

The release run from a fresh clone of ef6f722 (``--release -j 8``, 1,818 s)
compared its figures with these rows and passed::

    SIGNOFF PASS durian_ssc_eco4: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal the record run's (setup +0.572 ns, hold +0.085 ns,
47,397 cells, 94.6 mW).
