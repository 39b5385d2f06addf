signoff-11: whole sign-off runs of the third change
===================================================

``signoff/durian_ssc_eco3.toml`` was run on route-21, the layout that
commit abc074b builds in ``build/flow/03_crossings``, twice: once
without and once with ``--record``. The frozen design, patch-01 and
metal-01 are unchanged from signoff-10, and their configurations changed
only in the reason of the SRAM pin waiver.

An earlier build of the change failed the antenna check on two nets whose
wires rest on three diodes (``net6433`` at a scan input, 4,588.91 against
3,299.84 on met4; ``net785``, 3,399.17 against 3,121.64 on met3), which the
router's own check passed. The flow now splits such wires
(``runs/route-21.rst``), and route-21's run passed the antenna check.

``signoff run signoff/durian_ssc_eco3.toml -j 6`` took 36 minutes, and
every check but ``record`` passed. That check needs a row of the
configuration in ``runs/signoff.csv``::

    PASS  antenna      1 of 1 items passed, 250 s
    PASS  mutants      2 of 2 items passed, 1709 s
    PASS  drc          3 of 3 items passed, 1758 s
    PASS  rtl          7 of 7 items passed, 2052 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for durian_ssc_eco3: run once with --record, and commit it
    SIGNOFF FAIL durian_ssc_eco3 (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

``signoff run signoff/durian_ssc_eco3.toml -j 4 --record`` took 50
minutes beside the first, wrote the 15 rows of ``durian_ssc_eco3``, and
passed::

    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS durian_ssc_eco3: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Figures
-------

==================================  ==================================
figure                              route-21
==================================  ==================================
setup, func, ss / tt / ff           +0.875 / +3.939 / +5.023 ns
setup, shift, ss                    +4.657 ns
hold, ss / tt / ff                  +0.509 / +0.197 / +0.094 ns
core mean arrival, skew (sign-off)  3.021 ns, 0.470 ns
clock-pin slew, typical             125.9 ps
port registers from the mean        within 0.171 ns
cells after synthesis               46,655
placed cells, fill excluded         52,734
power, static drop (workload)       92.9 mW, 1.07% (17.1 mV)
coverage, lines and branches        95.6%, 93.9%
mutants caught                      28 of 30, 15 of 20 (14 by the
                                    design's own runs)
==================================  ==================================

The electrical check holds the 76 listed SRAM address and mask pins to
the constraints' 1.5 ns, because the timer takes no limit on a pin; ``make
sram-slew`` holds them to 0.5 ns (0.390 ns at worst, at ss). The rtl
check rests 813 of its 22,441 compare points on 20,000 random cycles, the
conditioner's output among them.

The mutant survivors are 6 and 27 of the draw over all modules and 90,
94, 95, 98 and 109 of the control draw. At the release bar, which counts
the design's own runs alone, the control draw stands at 70%, its limit.
The directed runs ``history_read_collision`` and ``reg_reset_short_pulse``
catch 6 and 109 outside the bench (``runs/route-21.rst``).
