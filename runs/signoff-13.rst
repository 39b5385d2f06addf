signoff-13: whole sign-off runs of the fifth change
===================================================

``signoff/durian_ssc_eco5.toml`` was run on route-23, the layout that
commit 0943695 builds in ``build/flow/05_escape_and_reissue``. The
configuration is the fourth change's with the fifth change's source copy
and layout, and the bench case ``lateral_half`` as one more extra bench
run.

Two earlier rules of the change were judged on the quick checks
(``--only lock,design,bench,coverage,mutants``) before the released one.
With a run of ten pairs within a quarter and no test of the sample before
the pair, ``adapt_disable`` failed its tap tolerance in the coverage and
mutant checks' simulator (reader 0's taps 885 from the model's, held at the
start set), which ``runs/model-03.rst`` traces to escapes at the Lorentzian
dibit's usual point. With the released rule the quick checks passed, and the mutant
check left one new survivor, 7 of the draw over all modules: a constant
bit of the phase detector's pair comparison inverted, so that the bound of
a quarter moves by two LSB of four times the sample. No bench stimulus
lands a pair that close to the bound. The phase detector's unit run
(``tests/units/phase_detector_tb.sv``, ``make unit``) drives such pairs,
and ``make unit-fault`` shows it failing on that mutant::

    MISMATCH boundary_pair_rising at cycle 2559: filter_error -25 for y -125, expected 100
    the unit run fails on the mutant as it must

``signoff run signoff/durian_ssc_eco5.toml --record -j 8`` on 0943695's
sources took about 29 minutes beside other runs, wrote the 15 rows of
``durian_ssc_eco5`` to ``runs/signoff.csv``, and passed::

    PASS  mutants      2 of 2 items passed, 1281 s
    PASS  drc          3 of 3 items passed, 1628 s
    PASS  rtl          7 of 7 items passed, 1703 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS durian_ssc_eco5: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Figures
-------

==================================  ==================================
figure                              route-23
==================================  ==================================
setup, func, ss / tt / ff           +0.639 / +4.049 / +4.982 ns
setup, shift, ss                    +4.069 ns
hold, ss / tt / ff                  +0.524 / +0.181 / +0.079 ns
core mean arrival, skew (sign-off)  3.007 ns, 0.476 ns
clock-pin slew, typical             119.4 ps
port registers from the mean        within 0.154 ns
cells after synthesis               47,355 (7,356 registers)
placed cells, fill excluded         52,813
power, static drop (workload)       93.8 mW, 1.07% (17.1 mV)
coverage, lines and branches        95.7%, 94.0% (95.7%, 93.4% by the
                                    design's own runs)
mutants caught                      27 of 30, 15 of 20 (27 and 14 by
                                    the design's own runs)
==================================  ==================================

The electrical check holds the 76 listed SRAM address and mask pins to
the constraints' 1.5 ns, because the timer takes no limit on a pin; ``make
sram-slew`` holds them to 0.5 ns (0.361 ns at worst, at ss).

The mutant survivors are 6, 7 and 28 of the draw over all modules and 90,
94, 95, 99 and 110 of the control draw. All but 7 are the fourth change's
survivors, 28 being its 27 under a new number. At the release bar, which
counts the design's own runs alone, the draw over all modules stands at
90% against 85%, and the control draw at 70%, its limit. The directed
runs ``history_read_collision``, ``link_drop_count`` and
``reg_reset_short_pulse`` catch 6, 99 and 110, and the unit run catches 7,
outside the bench.
