release-1.6: the release runs
=============================

Release 1.6 is the register acknowledge and timing loop change
``eco/04_ack_and_lock`` laid out anew as route-22, beside the frozen design.
The runs were made in fresh clones with empty build folders, at 15 cores
and 47 GB.

* Clone A, commit fa3a781, built the frozen design and route-22 in 461 s
  (``make -j2 final eco4-final THREADS=4``), and ``make start`` found
  release 1.2's final DEF. It then ran ``make signoff
  SIGNOFF_CONFIGS=durian_ssc SIGNOFF_JOBS=4``, which took 3,176 s: every
  own check, and the sign-off command on the frozen design.
* Clone B, commit ef6f722, built the same two layouts in 483 s and ran
  ``signoff run signoff/durian_ssc_eco4.toml --release -j 8``, which took
  1,818 s. Between the two commits only the acquisition script of the
  change's model, the run records, ``runs/signoff.csv`` and the pending
  row changed. No RTL, case, testbench or flow file changed.

Both clones built route-22 to the DEF whose SHA-256 begins ``8c0acbbe``,
the one that the record run of signoff-12 judged. Clone A's frozen DEF is
release 1.2's (``07c3dda3...``).

Own checks (clone A)
--------------------

::

    START PASS: build/flow/start/durian_ssc.def is release 1.2's final DEF (07c3dda3...)
    ABSTRACT PASS / LIBERTY PASS ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95 / VIEWS PASS
    floorplan check: 0 failed                    (frozen design and route-22; route-22 46.34% starting utilization)
    SRAM PORT1 PASS: wl_en and s_en stay below 0.1 VDD for either register state, 2 macros, corners tt ss ff
    PASS sram hold                               (route-22: worst 0.263 ns at ff, 0.246 ns with the SRAMs derated 0.70)
    SRAM SLEW PASS ss_100C_1v60 / tt_025C_1v80 / ff_n40C_1v95   (route-22: worst 0.382 / 0.219 / 0.149 ns)
    RESET CROSSINGS PASS 04_ack_and_lock

Every fault demonstration failed as it must: ``sram-port1`` with ``clk1``
low, ``adc_valid_pause`` on the first change, ``disable_strobe``,
``reg_reset_race``, ``core_reset_race`` and ``frame_end_gap`` on the
second, ``reg_reset_ack_hang`` and ``half_sample`` on the third (release
1.5), ``sram-slew`` on the frozen design and ``reset-crossings`` on the
second change. On the frozen design and on route-22: RULES PASS, CLOCK
PASS (insertion / skew 3.416 / 0.569 and 3.395 / 0.484 ns), TIES PASS,
``equivalence: exit 0``, ``scan shift: 10 passed, 0 failed`` (7,341 flops
on chains on route-22), ``reset x check: 4 passed, 0 failed``, and every
directed run passing (5 and 13 runs).

Sign-off runs
-------------

::

    SIGNOFF PASS durian_ssc: 30 passed; not applicable: frozen, rebuilt, levels, faults                   (clone A)
    SIGNOFF PASS durian_ssc_eco4: 30 passed; not applicable: frozen, rebuilt, levels, faults              (clone B, --release)

The release run compared its figures with the rows that signoff-12's
record run wrote (``record`` passed) and applied the release bars: the
mutant check counts the design's own runs alone, 28 of 30 and 14 of 20.

CI
--

``HOME= ./.ci/run`` passed on a clean clone of ef6f722 in 777 s, beside
the release runs.

Not run
-------

* The sign-off command on the configurations of releases 1.3 to 1.5. Their
  layouts are no longer built by this tree; they passed at commit 663d232
  (``runs/release-1.5.rst``).
* ``make views-bad``, ``make rule-report-bad`` and ``make pin-trial``,
  which ``make signoff`` does not run.
