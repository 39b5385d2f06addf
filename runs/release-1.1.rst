release-1.1: the release runs
=============================

Release 1.1 is commit 9dcdb21, layout route-16 (``runs/route-16.rst``).
Both release runs were made in a fresh clone of that commit with an empty
build folder, at 15 cores: ``make signoff`` built everything from synthesis
on, and ``signoff run signoff/durian_ssc.toml --release -j 6`` ran beside it
in a folder of its own once the final layout existed. The clone's final DEF
was byte for byte that of the build behind signoff-07.

make signoff
------------

``make signoff`` took 45 minutes and exited with status 2. Its own checks gave::

    VIEWS PASS
    trunk segments off met3/met4: 16 (516 of 516 trunk nets routed)
    trunk segments closer than twice minimum spacing: 4 of 3167 trunk segments on met3/met4
    padding violations: 0 of 21351 padded cells
    block shapes on reserved tracks: 0 (signal 0, supply 0, pins 0) over 572 tracks
    RULES FAIL
    PASS clk_core insertion 3.482 ns, limit 3.5 ns
    PASS clk_core skew 0.546 ns, limit 0.6 ns
    CLOCK PASS
    PASS starting utilization 46.21% (46% within 1 point)
    floorplan check: 0 failed
    port-1 pins: 64 on six SRAMs, 30 tie cells, 0 not reached
    TIES PASS
    SRAM PORT1 PASS, and FAIL with clk1 low as it must
    equivalence: exit 0          (make equiv-synth)
    scan shift: 10 passed, 0 failed
    scan flops: 7268 in the netlist, 7268 on chains
    reset x check: 4 passed, 0 failed

and the sign-off command::

    PASS  rtl          7 of 7 items passed, 1934 s
    PASS  mutants      2 of 2 items passed, 1377 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS durian_ssc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The target fails on the rule report, as it must while the trunk rule is not
met. Every other own check and every sign-off check passed.

Release run
-----------

``signoff run signoff/durian_ssc.toml --release -j 6`` took 40 minutes and
exited with status 0. The record held within its bounds, and the coverage
and mutant bars held at their release form, by the bench runs alone::

    PASS  mutants      2 of 2 items passed, 1945 s
    PASS  rtl          7 of 7 items passed, 2389 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... setup_slack_ns=0.38319 hold_slack_ns=0.087564 power_mw=93.826 ...
    SIGNOFF PASS durian_ssc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Release 1.1 is therefore **not signed off**: the sign-off command passes at
its release bars, but the clock trunk rule of the statement of work, which
the project's rule report judges, is missed (16 and 4), and stands in
``signoff/pending`` with its attempts.
