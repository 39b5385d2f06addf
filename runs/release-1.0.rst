release-1.0: the release runs
=============================

Release 1.0 is commit 38037ca. Its layout is route-14 (``runs/route-14.rst``),
which commit e4c0dab already builds; the commits between them touch only
the Makefile's ``equiv-synth`` target, ``signoff/pending`` and the run
records. Both release runs were made in a clone of the repository with its
own build folder, at 15 cores.

The clone was made at commit db47d41, where ``make final views`` built the
layout and the views from synthesis on. It was then brought forward to
38037ca with ``git pull --ff-only``, which left it a clean checkout of the
release commit, and ``make signoff`` found every stage up to date by the
content of its inputs, so it rebuilt only the views and ran the checks.
``signoff run signoff/durian_ssc.toml --release`` ran beside it in a folder
of its own.

make signoff
------------

``make signoff`` took 93 minutes and exited with status 2. Its own checks
gave::

    VIEWS PASS
    RULES FAIL        (trunk segments off met3/met4: 402; closer than twice minimum spacing: 29)
    CLOCK PASS        (clk_core insertion 3.233 ns, skew 0.486 ns)
    floorplan check: 0 failed
    TIES PASS
    SRAM PORT1 PASS, and FAIL with clk1 low as it must
    equivalence: exit 0          (make equiv-synth)
    scan flops: 7268 in the netlist, 7268 on chains
    reset x check: 4 passed, 0 failed

and the sign-off command, with the record held within its bounds::

    OPEN  rtl          5 of 6 items passed, 5127 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN durian_ssc (not signed off): 29 passed; open: rtl;
      not applicable: frozen, rebuilt, levels, faults

The target fails on the rule report, as it must while the trunk rule is not
met. Every other own check and every sign-off check but the open rtl check
passed, and the figures agree with the README's, which come from signoff-05.

Release run
-----------

``signoff run signoff/durian_ssc.toml --release -j 6`` took 95 minutes and
exited with status 1. At a release an open item fails, so the rtl check,
which stands in ``signoff/pending``, decides the verdict::

    FAIL  rtl          5 of 6 items passed, 5568 s
            fail registers: 989 of 5056 registers' next states differ from the RTL: ...
    PASS  mutants      2 of 2 items passed, 1676 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL durian_ssc (not signed off): 29 passed; failed: rtl;
      not applicable: frozen, rebuilt, levels, faults

The coverage and mutant bars held at their release form, by the bench runs
alone. Release 1.0 is therefore **not signed off**. It goes ahead from
route-14 with the open items of ``signoff/pending`` and the README: the
clock trunk rule (402 and 29) and the sign-off rtl check, for which the
project's own proofs stand in.

Views
-----

``make views`` wrote these files into ``build/views`` and passed its checks
(abstract, the timing model of each corner against the routed netlist, and
the rule compliance report)::

    durian_ssc.gds                   123,503,816 bytes
    durian_ssc.lef                       350,484
    durian_ssc.v                      17,425,709
    durian_ssc_power.v                38,100,273
    durian_ssc_ss_100C_1v60.lib          486,116
    durian_ssc_tt_025C_1v80.lib          546,232
    durian_ssc_ff_n40C_1v95.lib          558,933
    durian_ssc_ss_100C_1v60.spef      95,157,971
    durian_ssc_tt_025C_1v80.spef      93,258,653
    durian_ssc_ff_n40C_1v95.spef      90,236,761
    durian_ssc_func.sdc                  126,126
    durian_ssc_shift.sdc                 127,139
    rule_compliance.rst                    2,586

    reserved tracks: 572, open over the full height 304, open in part 268, closed 0
    ABSTRACT PASS
    LIBERTY PASS ss_100C_1v60
    LIBERTY PASS tt_025C_1v80
    LIBERTY PASS ff_n40C_1v95
    VIEWS PASS

Rule compliance
---------------

An excerpt of ``build/views/rule_compliance.rst`` of the release build::

    trunk segments off met3/met4                      402    510 of 510 trunk nets routed
    trunk segments closer than twice minimum spacing  29     2312 trunk segments on met3/met4
    padding violations                                0      21334 padded cells
    block shapes on reserved tracks                   0      572 tracks, signal 0, supply 0, pins 0

    The rule report's verdict is RULES FAIL, and the block does not meet the rules.

The rules as derived from the kit: trunk nets on met3 and met4 only, each
0.3 um wide at 0.6 um spacing; one site (0.46 um) of padding each side of
192 masters; one met4 track in five (pitch 0.92 um, width 0.3 um) free of
block shapes.

Clock report
------------

::

    clk_core  6947 sinks  insertion  3.233 ns  skew  0.486 ns  latest late less earliest early  0.748 ns
    clk_adc    243 sinks  insertion  1.951 ns  skew  0.015 ns
    clk_reg     84 sinks  insertion  0.932 ns  skew  0.009 ns
    CLOCK PASS
