release-1.7: the release runs
=============================

Release 1.7 is the half-sample run and register-port reset change
``eco/05_escape_and_reissue`` laid out anew as route-23, beside the frozen
design. The runs were made in fresh clones with empty build folders, at 15
cores and 47 GB, side by side with a CI run.

* Clone A, commit 4dca2f2, built the frozen design and route-23 in 519 s
  (``make -j2 final eco5-final THREADS=4``), and ``make start`` found
  release 1.2's final DEF. It then ran ``make signoff
  SIGNOFF_CONFIGS=durian_ssc SIGNOFF_JOBS=4``, which took 3,116 s: every
  own check, and the sign-off command on the frozen design.
* Clone B, commit 4dca2f2, built the same two layouts in 521 s and ran
  ``signoff run signoff/durian_ssc_eco5.toml --release -j 8``, which took
  1,666 s. The commits after 4dca2f2 change only the README, the
  integration notes, the tools README and the run records. No RTL, case,
  testbench or flow file changed.

Both clones built route-23 to the DEF whose SHA-256 begins ``ecc727a4``,
the one that the record run of signoff-13 judged. Clone A's frozen DEF is
release 1.2's (``07c3dda3...``).

Own checks (clone A)
--------------------

::

    START PASS: build/flow/start/durian_ssc.def is release 1.2's final DEF (07c3dda3...)
    ABSTRACT PASS / LIBERTY PASS ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95 / VIEWS PASS
    floorplan check: 0 failed                    (frozen design and route-23; route-23 46.31% starting utilization)
    SRAM PORT1 PASS: wl_en and s_en stay below 0.1 VDD for either register state, 2 macros, corners tt ss ff
    PASS sram hold                               (route-23: worst 0.171 ns, 0.154 ns with the SRAMs derated 0.70)
    SRAM SLEW PASS ss_100C_1v60 / tt_025C_1v80 / ff_n40C_1v95   (route-23: worst 0.361 / 0.200 / 0.137 ns)
    UNIT PASS phase_detector
    RESET CROSSINGS PASS 05_escape_and_reissue

Every fault demonstration failed as it must: ``sram-port1`` with ``clk1``
low, ``adc_valid_pause`` on the first change, ``disable_strobe``,
``reg_reset_race``, ``core_reset_race`` and ``frame_end_gap`` on the
second, ``reg_reset_ack_hang`` and ``half_sample`` on the third (release
1.5), ``reg_reset_reissue`` and ``lateral_half`` on the fourth (release
1.6), the unit run on its mutant, ``sram-slew`` on the frozen design and
``reset-crossings`` on the second change. On the frozen design and on
route-23: RULES PASS, CLOCK PASS (insertion / skew 3.416 / 0.569 and 3.354
/ 0.458 ns), TIES PASS, ``equivalence: exit 0``, ``scan shift: 10 passed,
0 failed`` (7,356 flops on chains on route-23), ``reset x check: 4 passed,
0 failed``, and every directed run passing (5 and 14 runs).

Sign-off runs
-------------

::

    SIGNOFF PASS durian_ssc: 30 passed; not applicable: frozen, rebuilt, levels, faults                   (clone A)
    SIGNOFF PASS durian_ssc_eco5: 30 passed; not applicable: frozen, rebuilt, levels, faults              (clone B, --release)

The release run compared its figures with the rows that signoff-13's
record run wrote (``record`` passed) and applied the release bars: the
mutant check counts the design's own runs alone, 27 of 30 and 14 of 20.

CI
--

``HOME= ./.ci/run`` passed on a clean clone of 4dca2f2 in 670 s, beside
the release runs, and on a clean clone of 0943695 in 751 s, beside the
record run.

Not run
-------

* The sign-off command on the configurations of releases 1.3 to 1.6. Their
  layouts are not built by the build or CI; releases 1.3 to 1.5 passed at
  commit 663d232 (``runs/release-1.5.rst``) and release 1.6 at commit
  9795763 (``runs/release-1.6.rst``).
* ``make views-bad``, ``make rule-report-bad`` and ``make pin-trial``,
  which ``make signoff`` does not run.
