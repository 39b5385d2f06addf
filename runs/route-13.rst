route-13: frozen outline, SRAM port 1 reached, logic left in place
==================================================================

route-13 is built by the committed flow in ``build/flow``, from synthesis
to GDS. It fixes the outline at the frozen figures, moves the SRAM rows off
the core edges so that every port-1 pin is wired to a tie cell, and takes
the case analysis on those pins out of the constraints. The run before it,
called base below, is the same flow at commit 72bb9c4 built in the same
folder: the tie-off RTL of commit 7a4c1fb on the old floorplan.

Outline
-------

The floorplan now sets the frozen die (2,627.52 x 1,751.68 um, core inset
10 um) instead of deriving it, and the floorplan check reports the starting
utilization that the netlist gives on it. The check was run on two bad
databases and failed on both:

=================================  ===================================
database                           floorplan check
=================================  ===================================
route-13 scan stage                0 failed, 46.07%
8-tap equalizer netlist            1 failed: starting utilization
                                   47.33% (cells 567,257 um2)
base scan stage                    12 failed: core margins of 0 and
                                   3.7 um at port-1 edges, far-edge
                                   pins within spacing of a reserved
                                   track
=================================  ===================================

Port 1
------

The wrappers tie ``clk1`` and ``addr1`` low and ``csb1`` high, and synthesis
gives all six SRAMs one tie net. On the base floorplan each port-1 pin got
a tie cell of its own, but the router reached the history SRAMs' far-edge
met4 pins with vias that shorted to the macro's met3 obstruction: four
shorts on met3, each 0.08 um wide, 0.62 to 0.70 um inside the west edge of
a history SRAM at its ``clk1`` and ``addr1[0]`` pins (the router's lines are
in ``tools/README.rst``, Log excerpts).

The far-edge pins lay within spacing of a reserved track (0.46 um into it
on the frame SRAMs, 0.18 um short of clear on the histories), so the only
free part of each pin was further in, where the obstruction starts 0.62 um
from the edge. The frame SRAMs' far edge, the west core edge and the
north and south core edges had no rows beside them for a tie cell.

The fix:

* The rows lie the halo and six placement rows (26.32 um) from the north
  and south core edges, and frame SRAM 0 lies 26.2 um from the west one.
* The column shift keeps the port-0 column with its 1.5 um stubs and a via
  landing at the outer end of each far-edge pin clear of the reserved
  tracks. A frame SRAM has a window of only 0.25 um for both.
* Placement puts one tie cell beside each group of port-1 pins on one edge
  (24 tie cells for 64 pins) and keeps their nets from repair.

The pin-access trial (``make pin-trial``) routed one frame SRAM with its
port-1 pins tied before the full run:

===========================  =================  ===================
placement                    router violations  pins without a wire
===========================  =================  ===================
gap (as the floorplan)       0                  0
column on a reserved track   28                 0
===========================  =================  ===================

``make check-ties`` on the routed database::

    port-1 pins: 64 on six SRAMs, 24 tie cells, 0 not reached
    TIES PASS

The same check fails on the base clock-tree database, whose port-1 nets are
not yet routed (64 not reached).

Logic placement
---------------

The placement leaves the channel logic in one region east of the rows at
density 0.6, from about 1,450 to 2,170 um, with some 450 um of empty core
to its east. Its clock hub lies 1,710 um of Manhattan distance from the
clock entry in the north-east corner. We tried a soft blockage from x =
1,460 to 1,760 um over the full core height (place-03), which moved the
logic about 260 um east, nearer the clock entry and the link pins, and
judged it at placement and clock tree:

=====================================  ===========  ================
figure                                 route-13     place-03
=====================================  ===========  ================
placement HPWL                         2.16 m       2.30 m
placement WNS, ideal clocks (func)     +0.461 ns    +0.371 ns
``pos_ready`` in                       +1.462 ns    +1.029 ns
``pos_valid`` out                      +5.295 ns    +5.625 ns
``pos_data`` out                       +4.392 ns    +4.641 ns
clock hub                              1,683, 917   1,943, 911
clk_core insertion after the tree      3.512 ns     3.831 ns
clk_core skew after the tree           0.186 ns     0.178 ns
=====================================  ===========  ================

The band sinks at the SRAM channel mouths are fixed by the rows, and the
tree reaches them through the hub. Moving the logic east moved the hub with
it: the way from the entry to the hub became 254 um shorter and the way
from the hub to the band hub 242 um longer, so the band sinks came no
nearer. Every group of sinks, band and logic alike, arrived 0.33 to 0.35 ns
later on average, so the balanced tree as a whole got slower; we did not
trace which leg caused it. The link ports have a nanosecond or more of
slack either way, and the logic's own setup slack fell by 90 ps. We
therefore leave the logic where the placer puts it.

Results
-------

=================================  ================  ================
figure                             base              route-13
=================================  ================  ================
die, starting utilization          2,627.52 x        2,627.52 x
                                   1,751.68, 46.07%  1,751.68, 46.07%
port-1 tie cells                   64                24
router DRC                         4                 0
router antenna check               4 nets            1 net
global route overflow              0                 0
placement WNS, hold (func)         +0.397, +0.285    +0.461, +0.293
slow corner WNS (router)           +0.011            +0.664
fast corner hold (router)          +0.160            +0.157
clk_core insertion, skew (tree)    3.647, 0.208      3.512, 0.186
clk_core insertion, skew (routed)  3.541, 0.359      3.487, 0.264
trunk segments off met3/met4       574               471
padding, reserved-track shapes     0, 0              0, 0
=================================  ================  ================

Sign-off checks run on route-13, each with its own output folder:

==============================  ===========  ===============================
``signoff run --only``          result       figures
==============================  ===========  ===============================
structure                       6 of 6 pass  no ``[[allow]]`` for port-1
                                             pins any more
slack                           45 of 45     setup +0.677 ns (func, ss),
                                pass         hold +0.099 ns (ff)
ir                              2 of 2 pass  VDD 1.07% (17.1 mV), VSS 0.88%
grid                            7 of 7 pass  both nets fed and in one piece
placement, macros, routing      4, 11, 6     all pass
                                pass
electrical, clocks              19, 22 pass  clock-pin slew 100.7 ps (tt)
antenna                         fails        ``clock_mid_27_clock`` at ratio
                                             616 of 400 (base: 5 clock nets)
==============================  ===========  ===============================

Open and unchecked
------------------

* The sign-off antenna check fails on one clock trunk net,
  ``clock_mid_27_clock`` (ratio 616 of 400), which the router's own check
  also reports. Base fails the same check on five clock trunk nets, this
  one among them, so the fault came before this change. The routing log
  says why: the antenna repair keeps the violations of nets under
  dont_touch, as the trunk nets are (``tools/README.rst``, Log excerpts).
* The insertion delay at the tree stage is 3.512 ns, over the 3.5 ns limit,
  and 3.487 ns routed. The margin is 13 ps.
* The far-edge via landings clear the reserved tracks by 0.125 um on the
  frame SRAMs and 0.065 um on the histories. Any change of the macros' x
  places must keep the column shift of the floorplan.
* The met5 straps over the SRAM edges moved with the rows, so the supply
  sources in the sign-off configuration were rewritten from the new grid.
  The grid builder also left one VDD met5 strap short (y = 18.7 um, x = 15.8
  to 1,480.2 um) and one met4-met5 via out at the south-west corner. Both
  nets stay in one piece.
* No whole sign-off run was made on route-13: lock, design, bench,
  coverage, mutants, gatesim, equiv, rtl, crossings, drc, lvs, power,
  timing constraints and goals were not run on it.
