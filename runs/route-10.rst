route-10 to route-12: clock trunk on met3/met4
==============================================

The runs are built by the committed flow from synthesis to GDS in a build
folder of their own, route-10 at commit 2d18287, route-11 at commit 40680dc
and route-12 at commit d014c4c. The netlist is that of commit 72bb9c4 (45,770 cells), so the
reference is a fresh build of the flow at 72bb9c4, called 72bb9c4 below.
That build does not repeat route-09: its insertion delay is 3.541 ns, over
the 3.5 ns limit, against 3.312 ns on route-09. We did not look for the
cause.

Cause
-----

The trunk rule asks that every net from a clock port up to the input of
the last buffer ahead of the registers routes on met3 and met4. The rule
report of 72bb9c4 counts 574 trunk segments off those layers on 906 trunk
nets. We read the global-route guides and the detailed wires of the
failing nets:

* A delay cell abutted to its stage puts both pins of a net into one gcell
  or two neighbouring ones (6.9 um). The guides of a pin's gcell hold every
  layer from li1 up, so a met2 wire between the pins lies wholly inside
  the guides, and the router took it::

      clock_delay_04967  X at (1660.7 1033.9), A at (1661.0 1039.8)
        guides li1 to met4 in both gcells, wire met2 1660.76 1035.91 to 1039.96

* A gate copy drove two or three leaf buffers 10 to 40 um away in its own
  row. The guides between the pin gcells hold met3 only, yet the router
  ran met1 along the row outside them::

      u_channel0.u_burst_timing.u_clock_gate.u_cell_copy_144_clock
        met3 guide 1483.5 to 1531.8, wire met1 1486.88 to 1525.20 at y 421.1

* On long nets the router reaches many pins by met2 jogs and met1 runs of
  2 to 25 um beside the pin, longer than the 1.5 um that the report takes
  as pin access.

The first two are built into the tree, the third is the router's own.

Construction
------------

route-10 changes the tree in ``flow/cts.tcl``:

* Each gate copy drives its registers directly, so its output is a leaf
  net by the rule's own definition. A copy takes one load group whose
  estimate fits 31 fF, where an ``sdlclkp_4`` reaches about 110 ps at the
  typical corner. The 21 gates become 870 copies, and 162 ``clkbuf_16``
  leaves serve the free registers.
* No delay cell abuts its stage. A stage more than 0.3 ns early gets a
  ``clkbuf_16`` on the way to its driver, at least 40 um away, so that the
  wire between them is a routed trunk wire and part of the delay. The
  buffers, the mid inverters and the drivers of registers are then sized
  down while their latest registers stay at or below the tree's latest
  arrival. A mid inverter that drives gates keeps its size, because the
  gates' clock pins are held to the slew limit.

Placed half way to the tap, the delay buffers of a region gathered round
their tap, and the router joined those close inputs on met1 and met2.
route-11 puts each buffer 40 um from its stage instead.

route-12 sizes delay buffers no smaller than ``clkbuf_4``. In route-11,
227 of the 340 segments off met3/met4 lay on delay nets, most of them at the
small pins of ``clkbuf_1`` and ``clkbuf_2``.

route-11 also keeps the trunk wires at twice minimum spacing from the
supply straps. The trunk nets carry the ``clock_trunk`` rule (met3 and met4,
0.3 um wide, 0.6 um spacing), and all 364 trunk nets have it (385 of 385 in route-12), but the
router keeps only the minimum spacing to the straps. 295 of the 300 close
segments of route-10 ran 0.43 um beside a met4 strap. ``flow/route.tcl``
now lines each strap near a trunk net's met4 guides with an obstruction
0.3 um wide on both sides during detailed routing, and takes them away
before the database is written. With only the guides' own gcell lined, the
count fell to 223, because the router strays a gcell from its guides, so
the neighbouring gcells' straps are lined too (6,882 obstructions).

Results
-------

Slow corner (``ss_100C_1v60``) unless stated. Timing is the router's
extracted timing, and the clock figures come from ``make clock-report-route``.

====================================================  =============  =============  =============  =============
figure                                                72bb9c4        route-10       route-11       route-12
====================================================  =============  =============  =============  =============
trunk nets                                            906            399            364            385
trunk segments off met3/met4                          574            538            340            304
of them longer than 1.5 um                            415            not counted    163            180
trunk segments closer than twice minimum spacing      3 of 1,517     300 of 2,138   27 of 1,937    26 of 1,967
clk_core insertion, skew                              3.541, 0.359   3.439, 0.552   3.190, 0.528   3.173, 0.482
gate copies, leaves, mid inverters, delay cells       146, 497,      870, 162,      870, 162,      870, 162,
                                                      48, 697        166, 334       166, 299       166, 320
WNS, hold                                             +0.011,        +0.469,        +0.139,        +0.284,
                                                      +0.462         +0.477         +0.474         +0.484
fast corner WNS, hold                                 +5.023, +0.160 +4.943, +0.164 +4.960, +0.163 +4.976, +0.168
router DRC, antenna nets (router)                     4, 4           4, 1           4, 1           4, 0
====================================================  =============  =============  =============  =============

The last lines of the rule report on route-12::

    trunk nets: 385, leaf nets: 1187, pin-access shapes on met1/met2: 1254
    trunk segments off met3/met4: 304 (385 of 385 trunk nets routed)
    trunk segments closer than twice minimum spacing: 26 of 1967 trunk segments on met3/met4
    RULES FAIL

An intermediate run between the two, with the straps lined only in the
guides' gcell, read 333 and 223 segments, 3.350 ns and 0.588 ns, and no
router violation.

What is open
------------

* Neither count is zero. Of the 304 segments off met3/met4 in route-12,
  124 are shapes of at most 1.5 um that touch no pin. Most sit beside a
  pin-access shape, such as the min-area patches at a via landing, so the
  report does not take them as pin access. The other 180 are met1 and met2
  wires longer than 1.5 um near the pins of the taps (136 segments on tap
  nets in all) and of the delay buffers (134).
* 26 trunk segments stand 0.43 um from a met4 strap that the obstructions
  missed, or 0.44 um from the met3 pads of the supply vias.
* An ECO that took the failing trunk nets' wires away and routed them again
  with met3 as the lowest routing layer moved other nets onto met3 and met4
  and left 28,684 router violations after 12 minutes. It was dropped, and
  the flow has no ECO stage.
* A trial on route-11 gave the trunk rule three times the width and twice
  the spacing on met1 and met2, so that the router would keep long runs
  off those layers. It read 513 segments off met3/met4 and 5 closer than
  twice minimum spacing (all 0.43 um from signal wires on met3), so it was
  not kept.
* Skew is 0.48 ns against 0.6 ns, with less margin than before.
* The four router violations are shorts of SRAM pin wires on met3 at the
  history SRAMs (``net4796`` and three more). The 72bb9c4 build has four as
  well. We did not look at them.

Sign-off
--------

``signoff run signoff/durian_ssc.toml --only slack,clocks -j 4 --out DIR``
on the final DEF and GDS of route-11 (``build/so-clk``) and route-12
(``build/so-clk-12``):

=============================================  ===============  ===============
figure                                         route-11         route-12
=============================================  ===============  ===============
slack                                          45 of 45 passed  45 of 45 passed
clocks                                         22 of 22 passed  22 of 22 passed
setup slack, func at ss                        +0.124 ns        +0.222 ns
hold slack, func at ff                         +0.050 ns        +0.066 ns
clock-pin slew at tt                           122 ps           122 ps
clock skew                                     0.589 ns         0.514 ns
clk_core mean arrival at ss                    3.030 ns         3.039 ns
=============================================  ===============  ===============

No other sign-off check was run on these layouts, and the project's other
checks (scan-sim, equivalence, check-floorplan) were not run on them either.
