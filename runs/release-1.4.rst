release-1.4: the release runs
=============================

Release 1.4 is commit 88ef4c9 (tag ``release-1.4``, local): the frozen
design of release 1.2, the record spacing change ``eco/01_record_spacing``
patched into its routed layout (patch-01), and the valid-pause change
``eco/02_valid_pause`` made on the metal layers of patch-01 (metal-01).
Both release runs were made in fresh clones of that commit, each with an
empty build folder, at 15 cores and 47 GB.

In both clones the three DEFs were rebuilt from the tree alone and equal
the ones that signoff-09 and signoff-10 judged:

==================  ================================  ==========================
layout              SHA-256 of the DEF                equal to
==================  ================================  ==========================
frozen (route-20)   ``07c3dda3...ef93fed0c``          release 1.2's final DEF
patch-01            ``a33c086c...bc856d6c5e5``        release 1.3's patched DEF
metal-01            ``0aeeb4db...a74dbde2b5``         the build behind signoff-10
==================  ================================  ==========================

Six sign-off runs at once did not fit in memory. Each run's own process
holds about 6 to 7.5 GB, and the kernel stopped two of them, and one
router process of a third, for want of memory (``Out of memory: Killed
process``). Those three were run again in the same clones, at most four
at a time, after the others had ended. Not one of the runs that ended
failed a check.

make signoff
------------

``make signoff SIGNOFF_JOBS=4`` built the three layouts, the hand-off views
and every check in 83 minutes, with the other clone's runs beside it. Every
own check passed::

    START PASS: build/flow/start/durian_ssc.def is release 1.2's final DEF (07c3dda3...)
    ECO1 PASS: build/flow/01_record_spacing/patch/patch.def is release 1.3's patched DEF (a33c086c...)
    WIRES PASS                                   (first change against the frozen design)
    WIRES PASS                                   (second change against the first)
    channel 0: _013392_ == ~write_accept over 4096 values: PASS
    channel 1: _009864_ == ~write_accept over 4096 values: PASS
    VIEWS PASS
    floorplan check: 0 failed
    SRAM PORT1 PASS: wl_en and s_en stay below 0.1 VDD for either register state, 2 macros, corners tt ss ff
    PASS sram hold                               (worst 0.214 ns at ff)
    adc_valid_pause fails on 01_record_spacing as it must

and on each layout (frozen, patch-01, metal-01) RULES PASS, CLOCK PASS
(3.416 / 0.569, 3.418 / 0.570 and 3.418 / 0.570 ns of insertion and skew),
TIES PASS, ``equivalence: exit 0`` of the synthesized netlist against its
RTL, ``scan shift: 10 passed, 0 failed`` with 7,268 flops on the chains,
``reset x check: 4 passed, 0 failed`` and every directed run passing (five
on the frozen design and patch-01, six on metal-01).

Its sign-off runs of the frozen design and of the first change passed::

    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS durian_ssc: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  frozen       7 of 7 items passed, 697 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS durian_ssc_eco1: 31 passed; not applicable: rebuilt, levels, faults

Its run of the second change was stopped by the kernel after the equiv
check, so ``make signoff`` ended with status 2. The run was made again in
the same clone on the same build, with ``signoff run
signoff/durian_ssc_eco2.toml -j 4``::

    PASS  frozen       10 of 10 items passed, 277 s
    PASS  mutants      2 of 2 items passed, 2431 s
    PASS  rtl          7 of 7 items passed, 2832 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS durian_ssc_eco2: 31 passed; not applicable: rebuilt, levels, faults

Release runs
------------

``signoff run signoff/NAME.toml --release`` on each configuration, in the
second clone once its three layouts were built (16 minutes)::

    PASS  frozen       10 of 10 items passed, 2064 s
    PASS  mutants      2 of 2 items passed, 3930 s
    PASS  rtl          7 of 7 items passed, 4110 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS durian_ssc_eco2: 31 passed; not applicable: rebuilt, levels, faults

The first release run of the first change was stopped by the kernel; the
second, at two jobs, passed::

    PASS  frozen       7 of 7 items passed, 230 s
    PASS  rtl          7 of 7 items passed, 4938 s
    PASS  mutants      2 of 2 items passed, 4968 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS durian_ssc_eco1: 31 passed; not applicable: rebuilt, levels, faults

The first release run of the frozen design lost a router process of its
routing check to the kernel (``openroad exited with -9``) and was stopped;
the second passed::

    N/A   frozen       the configuration freezes nothing
    PASS  mutants      2 of 2 items passed, 2275 s
    PASS  rtl          7 of 7 items passed, 2662 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS durian_ssc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Result
------

Every configuration gave SIGNOFF PASS at its release bars, 30 checks for
the frozen design and 31 for each change with ``frozen`` among them, and
every own check of ``make signoff`` passed on each layout. Both DEF
equalities of the rebuilt release 1.3 hold in both clones. The frozen
checks gave the figures of their goals: patch-01 570 cells added, 42
removed, 0 resized, 0 moved and 273 nets rerouted; metal-01 0, 0, 0, 0 and
4, with via3, met4, via4 and met5 unchanged. The mutants that survived the
draw are 27, 90, 92, 94 and 97 on the frozen design and 27, 90, 93, 94 and
97 on both changes, each with its reason in the README.

Release 1.4 is therefore **signed off**: metal-01 carries the valid-pause
change, and the frozen design and patch-01 stay signed off under their own
configurations. ``make signoff`` itself ended with status 2, since its run
of the second change was stopped by the kernel, and that run passed when
made again on the same build.
