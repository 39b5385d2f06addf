release-1.3: the release runs
=============================

Release 1.3 is commit 42eed12, layout patch-01 (``runs/patch-01.rst``):
release 1.2's routed layout with the record spacing fix and 72 spare-cell
groups patched in. Both release runs were made in a fresh clone of that
commit with an empty build folder, at 15 cores. ``make signoff`` built
everything, the start from release 1.2's commit included, and
``signoff run signoff/durian_ssc.toml --release -j 6`` ran beside it in a
folder of its own once the final layout existed. The clone's patched DEF
was byte for byte that of the build behind signoff-09 (SHA-256 a33c086c...),
and its start DEF that of release 1.2.

make signoff
------------

``make signoff`` took 76 minutes, with the release run beside it, and
exited with status 0. Its own checks gave::

    START PASS: build/flow/start/durian_ssc.def is release 1.2's final DEF (07c3dda3...)
    trunk nets: 516 in the start, 0 changed, 0 new
    WIRES PASS
    VIEWS PASS
    trunk segments off met3/met4: 0 (516 of 516 trunk nets routed)
    trunk segments closer than twice minimum spacing: 0 of 8298 trunk segments on met3/met4
    padding violations: 0 of 21429 padded cells
    block shapes on reserved tracks: 0 (signal 0, supply 0, pins 0) over 572 tracks
    RULES PASS
    PASS clk_core insertion 3.418 ns, limit 3.5 ns
    PASS clk_core skew 0.570 ns, limit 0.6 ns
    CLOCK PASS
    PASS starting utilization 46.19% (46% within 1 point)
    TIES PASS
    SRAM PORT1 PASS: wl_en and s_en stay below 0.1 VDD for either register state, 2 macros, corners tt ss ff
    sram-port1: fails with clk1 low as it must
    equivalence: exit 0
    scan shift: 10 passed, 0 failed
    scan flops: 7268 in the netlist, 7268 on chains, and 72 spare flops off the chains
    reset x check: 4 passed, 0 failed

and the sign-off command::

    PASS  frozen       7 of 7 items passed, 587 s
    PASS  mutants      2 of 2 items passed, 1829 s
    PASS  rtl          7 of 7 items passed, 2483 s
    PASS  drc          3 of 3 items passed, 2894 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS durian_ssc: 31 passed; not applicable: rebuilt, levels, faults

Release run
-----------

``signoff run signoff/durian_ssc.toml --release -j 6`` took 52 minutes and
exited with status 0. The record held within its bounds, and the coverage
and mutant bars held at their release form, by the bench runs alone::

    PASS  frozen       7 of 7 items passed, 460 s
    PASS  mutants      2 of 2 items passed, 2467 s
    PASS  rtl          7 of 7 items passed, 2940 s
    PASS  drc          3 of 3 items passed, 3081 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS durian_ssc: 31 passed; not applicable: rebuilt, levels, faults

The frozen check's figures in both runs: cells added 570 (66 gates of the
fix, 504 spare cells), removed 42, resized 0, moved 0, nets rerouted 273,
with the 42 removed gates and the 72 spare flops under its except list.

Release 1.3 is therefore **signed off**: both runs give SIGNOFF PASS with
the ``frozen`` check among them, every own check of ``make signoff``
passes, and the rule report counts no trunk segment off met3/met4, none
closer than twice minimum spacing, no padding violation and no block shape
on a reserved track. The mutants that survived the draw are 27 of the 30
and 90, 93, 94 and 97 of the 20 control mutants, each with its reason in
the README. The core clock's latest arrival and skew are 1.9 ps and 1.1 ps
above release 1.2's with no new sink, by the coupling of the patch's wires
(``runs/patch-01.rst``), and stay listed as open.
