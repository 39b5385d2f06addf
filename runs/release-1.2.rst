release-1.2: the release runs
=============================

Release 1.2 is commit 51c5ed6, layout route-20 (``runs/route-20.rst``).
Both release runs were made in a fresh clone of that commit with an empty
build folder, at 15 cores: ``make signoff`` built everything from synthesis
on, and ``signoff run signoff/durian_ssc.toml --release -j 6`` ran beside it
in a folder of its own once the final layout existed. The clone's final DEF
was byte for byte that of the build behind signoff-08.

A first pair of release runs, on commit 42b7660, was stopped when the views
step of ``make signoff`` failed: the rule compliance report still read the
rule report's trunk line in its old form. Commit 51c5ed6 reads the new line
and changes nothing of the layout.

make signoff
------------

``make signoff`` took 38 minutes and exited with status 0. Its own checks
gave::

    VIEWS PASS
    trunk segments off met3/met4: 0 (516 of 516 trunk nets routed)
    trunk segments closer than twice minimum spacing: 0 of 8298 trunk segments on met3/met4
    padding violations: 0 of 21351 padded cells
    block shapes on reserved tracks: 0 (signal 0, supply 0, pins 0) over 572 tracks
    RULES PASS
    PASS clk_core insertion 3.416 ns, limit 3.5 ns
    PASS clk_core skew 0.569 ns, limit 0.6 ns
    CLOCK PASS
    PASS starting utilization 46.21% (46% within 1 point)
    floorplan check: 0 failed
    TIES PASS
    SRAM PORT1 PASS: wl_en and s_en stay below 0.1 VDD for either register state, 2 macros, corners tt ss ff
    sram-port1: fails with clk1 low as it must
    equivalence: exit 0
    scan shift: 10 passed, 0 failed
    scan flops: 7268 in the netlist, 7268 on chains
    reset x check: 4 passed, 0 failed

and the sign-off command::

    PASS  mutants      2 of 2 items passed, 1107 s
    PASS  drc          3 of 3 items passed, 1622 s
    PASS  rtl          7 of 7 items passed, 1640 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS durian_ssc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Release run
-----------

``signoff run signoff/durian_ssc.toml --release -j 6`` took 33 minutes and
exited with status 0. The record held within its bounds, and the coverage
and mutant bars held at their release form, by the bench runs alone::

    PASS  mutants      2 of 2 items passed, 1534 s
    PASS  drc          3 of 3 items passed, 1703 s
    PASS  rtl          7 of 7 items passed, 1992 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... power_mw=93.849 period_ns=12.5 setup_slack_ns=0.46498 hold_slack_ns=0.094267 ...
    SIGNOFF PASS durian_ssc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Release 1.2 is therefore **signed off**: both runs give SIGNOFF PASS, every
own check of ``make signoff`` passes, and the rule report counts no trunk
segment off met3/met4, none closer than twice minimum spacing, no padding
violation and no block shape on a reserved track. The mutants that survived
the draw are 27 of the 30 and 90, 92, 94 and 97 of the 20 control mutants,
each with its reason in the README. The clock's skew room of 31 ps by the
project's report stays listed as open.
