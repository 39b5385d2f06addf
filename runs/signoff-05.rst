signoff-05: whole sign-off run on route-14
==========================================

One whole ``signoff run signoff/durian_ssc.toml --record -j 12`` was made on
route-14, the layout that commit e4c0dab builds in ``build/flow``. It took
84 minutes, most of it in the rtl check, and wrote ``runs/signoff.csv``.
Every check passed but one::

    FAIL  rtl          5 of 6 items passed, 5020 s
            fail registers: 989 of 5056 registers' next states differ from the RTL:
              u_channel0.u_burst_timing.read_address[0], ... and 984 more
            note: 2214 registers of the RTL have no partner: u_channel0.u_lms_equalizer.g_tap[3].doubled_product[7], ...
            note: 2212 registers of the final netlist have no partner: u_channel0.u_burst_timing.stripe_offset[0][0], ...
    SIGNOFF FAIL durian_ssc (not signed off): 28 passed; failed: rtl;
      not applicable: frozen, rebuilt, levels, faults, record

The registers without a partner are the bits of the RTL's unpacked arrays
(``stripe_offset``, ``taps``, ``product``, ``history``, ``drop_count`` and
the rest). The check's RTL reading names them ``name[k]`` and the netlist
``name[i][j]``; route-09 had the same names and passed the check. The 989
registers that differ all read those arrays. We list the check in
``signoff/pending`` with a reason that starts with ``tool:``. Two proofs
stand in: ``make equiv-synth`` proves the synthesized netlist against the
RTL strictly (EQUIVALENT in 11 s, and INCONCLUSIVE, so failing, on a copy
with one ``and2_1`` made an ``or2_1``), and the sign-off equiv check proves
the final netlist against the synthesized one (6 of 6). A direct proof of
the final netlist against the RTL ran out of its budget with 98 points
undecided, so it is not used.

=================  =========================================================
check              result on route-14
=================  =========================================================
lock, design       pass
size, structure    pass (46,424 cells after synthesis); structure with no
                   allowance for the SRAM port-1 pins
bench, coverage    17 of 17 items; lines 94.5%, branches 93.2%
mutants            26 of 30 and 15 of 20 caught (the control set at 70% by
                   the bench runs alone)
gatesim            24 of 24
equiv, rtl         pass (6 of 6); fail (5 of 6), see above
crossings          9 of 9
slack, corners     45 of 45, 12 of 12; setup +0.568 ns (func, ss), hold
                   +0.097 ns (ff)
clocks             22 of 22; mean arrival 3.080 ns, skew 0.499 ns,
                   clock-pin slew 120.2 ps at tt, port registers within
                   0.157 ns of the mean arrival
electrical         19 of 19
antenna            pass
power, ir          pass; 93.8 mW; 1.07% on VDD, 0.88% on VSS
lvs                11 of 11
drc                3 of 3
routing, macros    pass
grid, placement    pass
goals              3 of 3, die area 4,602,574 um2 within the frozen outline
=================  =========================================================

The project's own rule report still fails on route-14: 402 clock trunk
segments off met3/met4 and 29 closer than twice minimum spacing
(``signoff/pending``, row ``trunk_rule``), against 0 padding violations and
0 shapes on reserved tracks. DRC density was not checked by the deck, and
the SRAMs are black boxes to it. The bench used by this run compared the
lock bit only between the two status registers; the comparison with the
model's value came after it and was run by the release runs.
