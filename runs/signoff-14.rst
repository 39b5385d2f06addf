signoff-14: whole sign-off runs of the sixth change
===================================================

``signoff/durian_ssc_eco6.toml`` was run on route-24, the layout that the
sixth change's commits build in ``build/flow/06_reissue_and_frame_checks``
(DEF SHA-256 beginning ``5280e72a``). The configuration is the fifth
change's with the sixth change's source copy and layout.

Three whole runs were made. The first, on e221bfd, ran ``false_lock`` and
``lateral_trap`` as extra bench runs. It passed 29 checks, but the mutant
check's draw over all modules reached only 83.3% by the design's own runs,
under the release bar of 85%: mutants 0 and 2 (the watchdog's shift strobe
in the equalizer and the frame buffer of channel 0) and 27 (a bit of the
958 constant of the spacing slip in channel 1) were caught by those two
extra runs alone. The second, on 9a5908e, ran the two cases among the
design's runs and failed the design check, which allows twelve bench runs
in a design file::

    FAIL  design       13 of 14 items passed, 3 s
            fail bench/runs: 14 runs (at most 12)

The change then joined the trapped reader (channel 0) and the faster
false-lock reader (channel 1) in one case, ``frame_checks``, which replaces
the second ``adc_reset`` run (case ``adc_boundary``) among the design's
runs, and that run moved to the configuration's extra runs. The third run,
``signoff run signoff/durian_ssc_eco6.toml --record -j 8`` on 104e3d7's
sources, took about 40 minutes beside other runs, wrote the 15 rows of
``durian_ssc_eco6`` to ``runs/signoff.csv``, and passed::

    PASS  design       14 of 14 items passed, 3 s
    PASS  coverage     3 of 3 items passed, 304 s
            note: lines: 95.9% by the design's own bench alone, which is what binds at a release
            note: branches: 94.1% by the design's own bench alone, which is what binds at a release
    PASS  mutants      2 of 2 items passed, 1453 s
            note: all: 93.3% by the design's own bench alone, which is what binds at a release
            note: control: 75.0% by the design's own bench alone, which is what binds at a release
    PASS  rtl          7 of 7 items passed, 1929 s
    SIGNOFF PASS durian_ssc_eco6: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Figures
-------

==================================  ==================================
figure                              route-24
==================================  ==================================
setup, func, ss / tt / ff           +0.500 / +3.983 / +5.043 ns
setup, shift, ss                    +3.378 ns
hold, ss / tt / ff                  +0.402 / +0.189 / +0.099 ns
core mean arrival, skew (sign-off)  3.035 ns, 0.520 ns
clock-pin slew, typical             126.3 ps
port registers from the mean        within 0.195 ns
cells after synthesis               48,820 (7,547 registers)
placed cells, fill excluded         54,422
power, static drop (workload)       94.0 mW, 1.07% (17.1 mV)
coverage, lines and branches        95.9%, 94.6% (95.9%, 94.1% by the
                                    design's own runs)
mutants caught                      28 of 30, 16 of 20 (28 and 15 by
                                    the design's own runs)
==================================  ==================================

The electrical check holds the 76 listed SRAM address and mask pins to
the constraints' 1.5 ns, because the timer takes no limit on a pin; ``make
sram-slew`` holds them to 0.5 ns (0.378 ns at worst, at ss).

The mutant survivors are 7 and 8 of the draw over all modules and 90, 94,
95 and 100 of the control draw. By their descriptions they are the fifth
change's survivors 6, 7, 90, 94, 95 and 99 under new numbers, and the
fifth change's 28 and 110 are caught. The directed runs
``history_read_collision`` and ``link_drop_count`` catch 7 and 100, and the
unit run catches 8, outside the bench. The setup slack at ss is 0.139 ns
below route-23's, and the clock tree's skew by the project's report is
0.545 ns against 0.6 ns (``runs/route-24.rst``).
