release-1.5: the release runs
=============================

Release 1.5 is commit 7cbb1da (tag ``release-1.5``, local): the strobe and
reset crossing change ``eco/03_crossings`` laid out anew as route-21, beside
the frozen design, patch-01 and metal-01. The runs were made in fresh
clones with empty build folders, at 15 cores and 47 GB.

Three clones were used. The first (commit 7c35d61 for its builds, brought
to 7cbb1da before ``make signoff``; the commit between changes only
documents and run records, so every stage was up to date by content) and
the second (7cbb1da) ran side by side, five sign-off runs at once, and the
machine stopped before the runs of patch-01 and metal-01 had been made
again. The third clone (7cbb1da) ran ``make signoff`` alone. Its DEFs, the
same as the first clone's:

==================  =======================  ==========================
layout              SHA-256 of the DEF       equal to
==================  =======================  ==========================
frozen (route-20)   ``07c3dda3...``          release 1.2's final DEF
patch-01            ``a33c086c...``          release 1.3's patched DEF
metal-01            ``0aeeb4db...``          release 1.4's
route-21            ``7968d450...``          the build behind signoff-11
==================  =======================  ==========================

make signoff
------------

In both clones, ``make signoff SIGNOFF_JOBS=4`` built the four layouts, the
hand-off views and every own check, and passed each of them::

    START PASS: build/flow/start/durian_ssc.def is release 1.2's final DEF (07c3dda3...)
    ECO1 PASS: build/flow/01_record_spacing/patch/patch.def is release 1.3's patched DEF (a33c086c...)
    WIRES PASS                                   (each change against the layout before it)
    VIEWS PASS
    floorplan check: 0 failed                    (frozen design and route-21)
    SRAM PORT1 PASS: wl_en and s_en stay below 0.1 VDD for either register state, 2 macros, corners tt ss ff
    PASS sram hold                               (route-21: worst 0.266 ns at ff)
    SRAM SLEW PASS ss_100C_1v60 / tt_025C_1v80 / ff_n40C_1v95   (route-21: worst 0.390 / 0.240 / 0.168 ns)
    RESET CROSSINGS PASS 03_crossings

and every fault demonstration failed as it must: ``adc_valid_pause`` on the
first change, ``disable_strobe``, ``reg_reset_race``, ``core_reset_race`` and
``frame_end_gap`` on the second, ``sram-slew`` on the frozen design
(1.168 ns at ss, 21 of 76 pins over 0.5 ns), ``reset-crossings`` on the
second change and ``sram-port1`` with ``clk1`` low. On each layout RULES
PASS, CLOCK PASS (insertion / skew 3.416 / 0.569, 3.418 / 0.570,
3.418 / 0.570 and 3.278 / 0.435 ns), TIES PASS, ``equivalence: exit 0``,
``scan shift: 10 passed, 0 failed``, ``reset x check: 4 passed, 0 failed``
and every directed run passing (five, five, six and twelve runs).

The third clone's sign-off runs::

    SIGNOFF PASS durian_ssc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS durian_ssc_eco2: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS durian_ssc_eco3: 30 passed; not applicable: frozen, rebuilt, levels, faults

Each wrote its record rows again (``record 17 of 17 items passed``). The
run of patch-01 was stopped by the kernel 463 s in, after ``grid``
(``Out of memory: Killed process ... python3``, 7.8 GB resident), so
``make signoff`` ended with status 2 after 4249 s: four sign-off runs side
by side do not always fit in 47 GB. It was made again alone in the same
clone on the same build:

``signoff run signoff/durian_ssc_eco1.toml -j 8``, 1604 s::

    PASS  frozen       7 of 7 items passed, 248 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS durian_ssc_eco1: 31 passed; not applicable: rebuilt, levels, faults

The first clone's sign-off runs of the frozen design and of route-21 gave
the same two verdicts; there the kernel stopped the runs of patch-01 and
metal-01.

Release run
-----------

In the second clone, ``signoff run signoff/durian_ssc_eco3.toml --release
-j 4`` gave::

    SIGNOFF PASS durian_ssc_eco3: 30 passed

in 3091 s. A first release run in that clone was stopped by hand (status
143) to spare memory for the others. The ``tool:`` row of
``signoff/pending`` did not stop the release run.

CI
--

``.ci/run`` passed from a clean clone of 7cbb1da with an empty HOME in 867 s,
beside the release runs.
