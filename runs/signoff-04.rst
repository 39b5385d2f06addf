signoff-04: whole sign-off runs on route-09
===========================================

Two whole ``signoff run ... --record`` calls were made on route-09, the
layout that commit c85f98c builds in ``build/flow``. The first took 45
minutes at 12 cores and wrote ``runs/signoff.csv``. Every check passed but
two, and each of those failed only on a pending row that no longer matched
a miss::

    FAIL  drc          3 of 4 items passed, 2672 s
            fail pending/*: nothing fails under the pending row durian_ssc:drc: remove the row
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row durian_ssc:record: remove the row
    SIGNOFF FAIL durian_ssc (not signed off): 28 passed; failed: drc, record;
      not applicable: frozen, rebuilt, levels, faults

The npc.2 markers of route-04 and route-05 are gone now that ``and2_0`` is
kept out of the netlist, and the record holds 15 figures. Both rows were
removed and the run repeated, with this result:

::

    PASS  drc          3 of 3 items passed, 2818 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS durian_ssc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The second run took 47 minutes and wrote the same 15 figures. A third,
``--only clocks -v``, printed the clock items: the worst clock-pin slew at
the typical corner is 115.81 ps (at
``u_channel1.u_lms_equalizer.history[5][0]``), and the port registers of
``clk_core`` sit within 0.162 ns of their mean arrival at the slow corner.

=================  =========================================================
check              result on route-09
=================  =========================================================
lock, design       pass
size, structure    pass (45,764 cells after synthesis)
bench, coverage    17 of 17 items; lines 94.3%, branches 92.9%
mutants            28 of 30 and 17 of 20 caught
gatesim            24 of 24 (synthesized and final netlists)
equiv, rtl         pass, pass (7 of 7)
crossings          9 of 9
slack, corners     45 of 45, 12 of 12; setup +0.756 ns (func, ss), hold
                   +0.072 ns (ff)
clocks             22 of 22, clock-pin slew at tt included
electrical         19 of 19
antenna            pass
power, ir          pass; 101.3 mW; 1.25% on VDD, 0.97% on VSS
lvs                11 of 11
drc                pass (besides the stale row)
routing, macros    pass
grid, placement    pass
goals, record      500 samples per 1000 cycles; 15 figures written
=================  =========================================================

The project's own rule report is not part of the command and still fails
on route-09: 402 clock trunk segments off met3/met4 (``signoff/pending``,
row ``trunk_rule``), against 0 padding violations and 0 shapes on reserved
tracks. DRC density was not checked by the deck, and the SRAMs are black
boxes to it (the kit's macros).
