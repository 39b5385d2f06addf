release-1.8: the release runs
=============================

Release 1.8 is the short core reset, spacing slip and frame watchdog change
``eco/06_reissue_and_frame_checks`` laid out anew as route-24, beside the
frozen design. The runs were made in clones at 15 cores and 47 GB, side by
side with the record run of signoff-14 and a CI run.

* Clone A, first built at 9a5908e and then brought to 104e3d7, whose
  change to the sources is the design file's bench runs and the cases, ran
  ``make signoff SIGNOFF_CONFIGS=durian_ssc SIGNOFF_JOBS=4``: every own
  check, and the sign-off command on the frozen design. make rebuilt what
  changed (the source copy) and kept the layouts, whose inputs had not
  changed. It took 3,505 s.
* Clone B, built the same way (10 minutes for the frozen design and
  route-24, ``make -j2 final eco6-final``, and ``make start``), brought to
  759a0f2 and its source copy written again, ran ``signoff run
  signoff/durian_ssc_eco6.toml --release -j 8``, which took 1,947 s. The commits
  after 759a0f2 change only documents and run records.

Both clones and the working tree built route-24 to the DEF whose SHA-256
begins ``5280e72a``, the one that the record run of signoff-14 judged, and
the frozen design to release 1.2's DEF (``07c3dda3...``).

Own checks (clone A)
--------------------

::

    START PASS: build/flow/start/durian_ssc.def is release 1.2's final DEF (07c3dda3...)
    ABSTRACT PASS / LIBERTY PASS ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95 / VIEWS PASS
    floorplan check: 0 failed                    (frozen design and route-24; route-24 46.65% starting utilization)
    SRAM PORT1 PASS: wl_en and s_en stay below 0.1 VDD for either register state, 2 macros, corners tt ss ff
    PASS sram hold                               (route-24: worst 0.264 ns, 0.247 ns with the SRAMs derated 0.70)
    SRAM SLEW PASS ss_100C_1v60 / tt_025C_1v80 / ff_n40C_1v95   (route-24: worst 0.378 / 0.216 / 0.151 ns)
    UNIT PASS phase_detector
    RESET CROSSINGS PASS 06_reissue_and_frame_checks

Every fault demonstration failed as it must: ``sram-port1`` with ``clk1``
low, ``adc_valid_pause`` on the first change, ``disable_strobe``,
``reg_reset_race``, ``core_reset_race`` and ``frame_end_gap`` on the
second, ``reg_reset_ack_hang`` and ``half_sample`` on the third,
``reg_reset_reissue`` and ``lateral_half`` on the fourth,
``core_reset_short_pulse_issue``, ``false_lock`` and ``lateral_trap`` on
the fifth (release 1.7), the unit run on its mutant, ``sram-slew`` on the
frozen design and ``reset-crossings`` on the second change. On the frozen
design and on route-24: RULES PASS, CLOCK PASS (insertion / skew 3.416 /
0.569 and 3.420 / 0.545 ns), TIES PASS, ``equivalence: exit 0``, ``scan
shift: 10 passed, 0 failed`` (7,547 flops on chains on route-24), ``reset x
check: 4 passed, 0 failed``, and every directed run passing (5 and 15
runs).

Sign-off runs
-------------

::

    SIGNOFF PASS durian_ssc: 30 passed; not applicable: frozen, rebuilt, levels, faults                   (clone A)
    SIGNOFF PASS durian_ssc_eco6: 30 passed; not applicable: frozen, rebuilt, levels, faults              (clone B, --release)

The release run compared its figures with the rows that signoff-14's
record run wrote (``record`` passed) and applied the release bars, which
count the design's own runs alone: mutants 93.3% over all modules and
75.0% of the control draw (bars 85% and 70%), lines 95.9% and branches
94.1% (bar 90%). Control mutant 109, which only the extra run
``spacing_wait`` catches, is listed as a survivor there.

CI
--

``HOME= ./.ci/run`` passed on a clean clone of 759a0f2 in 898 s, beside
the release runs, and on a clean clone of 2162265 (before the bench run
change) in 861 s, beside the record run.

Not run
-------

* The sign-off command on the configurations of releases 1.3 to 1.7. Their
  layouts are not built by the build or CI; releases 1.3 to 1.5 passed at
  commit 663d232 (``runs/release-1.5.rst``), release 1.6 at commit 9795763
  (``runs/release-1.6.rst``) and release 1.7 at commit dcee0b9
  (``runs/release-1.7.rst``).
* ``make views-bad``, ``make rule-report-bad`` and ``make pin-trial``,
  which ``make signoff`` does not run.
