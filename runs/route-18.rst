route-18: the trunk rule met on the whole count
===============================================

route-18 is built by the committed flow in ``build/flow`` at commit 98f8880,
from synthesis to GDS, at 8 threads. Against route-17 it takes in the
faults that the review of this release found (``doc/design_review.rst``,
R31 to R36) and mends trunk nets that come too close to other trunk nets.
The RTL, the floorplan and the clock tree's construction are those of
route-16 and route-17.

Changes
-------

* The rule report's pin access must reach its pin by a shape on the pin's
  own layer through exactly one via to met3 (R35), and the trunk's own via
  pads on met3 and met4 count in the spacing check (R36). route-17's final
  database still reads 0 and 0 under both.
* The held trunk wires are grown with their via pads, and a trunk net that
  a repair gave a pin its wire does not reach on the pin's layer is routed
  with the other nets (R32).
* The antenna repair after detailed routing routes the nets it changes
  again by itself, and on route-17 three of the six misses left by the
  routing stage came from it. The trunk is now mended once more at the end
  of the routing stage, with every other net held in place.
* Mending also takes trunk wires and via pads closer than twice the minimum
  spacing to another trunk net. Each attempt is judged on the misses of the
  whole trunk, binned afresh, because the router moves neighbouring trunk
  nets too: judged on the nets of the attempt alone, 24 of 26 attempts read
  as worse and were undone.
* The routing stage counts lone diodes, and the ECO stage judges its round 0
  by the routing stage's log, holds the trunk nets it does not route again,
  starts each round from the best one, keeps only rounds with every trunk
  net routed, and fails when no round qualifies (R31, R33, R34).

Results
-------

======================================  ===========  ===========  ===========
figure                                  route-16     route-17     route-18
======================================  ===========  ===========  ===========
trunk nets                              516          516          516
tree stages placed for their stacks     none         133          133
routing stage: misses left              48, 5        2, 4         0, 4
  (off met3/met4, close)
ECO rounds, kept round                  5, 3         5, 5         1, 1
final: off met3/met4, close             34, 4        0, 0         0, 0
trunk segments in the spacing check     3,167        3,126        8,272
  (wires; wires and via pads)
clk_core insertion, skew (ns)           3.482,       3.457,       3.429,
                                        0.546        0.581        0.583
clock delay buffers                     446          446          446
routed WNS ss, hold ff (ns), final      +0.211,      +0.310,      +0.316,
                                        +0.104       +0.095       +0.099
router DRC, antenna nets, lone diodes   0, 0, -      0, 0, 0      0, 0, 0
padding, reserved-track shapes          0, 0         0, 0         0, 0
======================================  ===========  ===========  ===========

The routing stage mended 63 misses on 24 trunk nets down to 10 on 3 while
the trunk was alone, and the 10 it found after the antenna repair down to
4, on ``clk_reg``: its three antenna diodes beside the clock buffer were
joined on met1, a run touching two pins. The ECO stage's first round
routed the net again with windows at those pins::

    eco round 0: 4 trunk misses
    eco: 4 trunk segments to mend
    eco: 4 pin windows, 8 nets routed again
    eco round 1: 0 trunk misses
    eco: round 1 kept, 0 trunk misses

The rule report on the final database lists no miss::

    trunk nets: 516, leaf nets: 1240, pin-access shapes on met1/met2: 126, low-layer runs not pin access: 0
    trunk segments off met3/met4: 0 (516 of 516 trunk nets routed)
    trunk segments closer than twice minimum spacing: 0 of 8272 trunk segments on met3/met4
    padding violations: 0 of 21351 padded cells
    block shapes on reserved tracks: 0 (signal 0, supply 0, pins 0) over 572 tracks
    RULES PASS

and the clock report, with the kit's slow-corner extraction rules::

    clk_core  6947 sinks  insertion  3.429 ns  skew  0.583 ns  latest late less earliest early  0.854 ns
    PASS clk_core insertion 3.429 ns, limit 3.5 ns
    PASS clk_core skew 0.583 ns, limit 0.6 ns

Clock margins
-------------

The held trunk made every branch faster, the early ones most, so the
latest arrival moved down by 53 ps from route-16 and the skew rose by
37 ps, leaving 17 ps of skew room. The earliest sinks are registers of the
LMS equalizers behind gate copies under ``clock_tap_logic_0``. The latest
are the frame-buffer registers at the mouth of the south access channel,
behind ``clock_tap_logic_1``, three delay buffers and ``clock_mid_174``, a
``clkinv_2`` that drives three ``clkbuf_16`` leaves over 299 um of trunk.
The tree sized it down on its estimate, and routed it is the slowest stage
of the latest branch.

One trial aimed at that cause and was dropped: a stage slew limit of
0.35 ns instead of 0.5 ns, which keeps such mid inverters larger. At the
routing stage it gave an insertion of 3.399 ns and a skew of 0.542 ns, but
the antenna repair left 27 nets in violation after its three rounds and
the router 2 spacing violations beside an SRAM, so it was not taken.

Not done
--------

The skew room stays thin (17 ps by the project's report). The ECO stage
still routes whole nets again in a routed design. On route-18 it had one
net to mend. A whole sign-off run on route-18 failed its electrical check
on two SRAM address pins, which route-19 mends (``runs/route-19.rst``).
