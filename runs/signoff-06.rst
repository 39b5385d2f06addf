signoff-06: whole sign-off run on route-15
==========================================

One whole ``signoff run signoff/durian_ssc.toml -j 8 --record`` was made on
route-15, the layout that commit 54d8b7b builds in ``build/flow``. It took
29 minutes and wrote ``runs/signoff.csv``. Every check passed::

    PASS  rtl          7 of 7 items passed, 1742 s
            note: not a full proof: 800 of 22252 compare points rest on 20000 random cycles
    SIGNOFF PASS durian_ssc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The rtl check passes now that synthesis names the bits of unpacked arrays as
the check reads them. It proves 21,452 of its compare points and rests the
other 800 (the input conditioner, the equalizer's products and sums and the
Farrow coefficients and Horner stages) on random runs, so it is a register
match of the final netlist with the RTL, not a full proof. The sign-off
equiv check proves the final netlist against the synthesized one, and
``make equiv-synth`` the synthesized netlist against the RTL, strictly.

=================  =========================================================
check              figures
=================  =========================================================
slack              45 of 45; setup func ss +0.967, tt +4.037, ff +5.053 ns;
                   hold func ss +0.523, tt +0.199, ff +0.091 ns; shift setup
                   ss +3.430 ns
clocks             22 of 22; mean arrival clk_core 3.259 / 1.805 / 1.211 ns
                   (ss / tt / ff), skew 0.520 ns, clock-pin slew 124.5 ps,
                   port registers within 0.194 ns of the mean arrival
ir, power          1.07% (17.1 mV); 94.7 mW in the workload, 48.0 mW of it
                   the SRAMs' figure
coverage           lines 95.5%, branches 94.0%
mutants            29 of 30 and 16 of 20 (survivors 27; 90, 92, 94, 97), also
                   by the bench runs alone
routing, drc, lvs  pass; antenna pass
size               46,424 cells after synthesis, 52,303 placed
=================  =========================================================

The project's own checks on the same build all ran. ``make views``,
``views-bad``, ``rule-report-bad``, ``check-floorplan`` (starting
utilization 46.21%), ``check-ties`` (64 pins reached), ``sram-port1``,
``equiv-synth``, ``scan-sim`` and ``xcheck`` pass. The rule report fails on
the trunk rule (18 segments off met3/met4, none too close; padding and
reserved tracks 0), and the clock report, once it extracts with the kit's
slow-corner rules as sign-off does, fails the insertion delay::

    clk_core  6947 sinks  insertion  3.597 ns  skew  0.483 ns
    FAIL clk_core insertion 3.597 ns, limit 3.5 ns
    PASS clk_core skew 0.483 ns, limit 0.6 ns

With the flow's lighter extraction rules it read 3.447 ns. route-14 reads
3.378 ns by the slow-corner rules, so the trunk work cost about 0.22 ns of
latest arrival. The latest branch has five delay buffers that the tree
added to balance it on placement estimates, and it comes out latest once
routed. Balancing on estimates that follow the slow-corner rules (3.624 ns)
and removing the delay buffers of late branches after routing (latest
arrival unchanged, since each such buffer also drives early sinks) did not
bring it under 3.5 ns. The miss stands in ``signoff/pending``
(``clock_insertion``).
