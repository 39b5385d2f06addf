route-17: the trunk routed first, and its stages placed for their stacks
=========================================================================

route-17 is built by the committed flow in ``build/flow`` at commit dc94d5a,
from synthesis to GDS, at 8 threads. The RTL, the floorplan and the clock
tree's construction are those of route-16. It changes the rule report's
count, the placement of the tree stages and the routing stage.

The whole count
---------------

The rule report judged each met1 or met2 shape of a trunk net on its own,
so a run stored as several short pieces passed as pin access (design review
R26). It now joins a trunk net's met1 and met2 shapes, with their via pads,
into runs, and a run is pin access only when it touches exactly one of the
net's pins and lies within 1.5 um in each direction (specification, Clock
tree). Before any layout change, route-16 was counted again with the new
report:

======================================  ==============  ==============
route-16, final database                pieces (old)    runs (new)
======================================  ==============  ==============
trunk segments off met3/met4            16              34 in 14 runs
closer than twice minimum spacing       4               4
pin-access shapes on met1/met2          312             294
======================================  ==============  ==============

The 34 are the starting point of this job. The new bad case of
``make rule-report-bad`` adds to the clock hub's input net a run of a
1.2 um met1 wire and a 1.2 um met2 wire in line. The report before the
change passed it (16 segments, the two pieces counted as pin access); the
present one counts the run (4 wires, 2.63 um) and fails.

Causes
------

We read the 19 runs of route-16's routed database (before its ECO stage) in
the database and sorted them by what blocked the pin's own stack:

* The cell's other trunk pin. A delay buffer's output stack ran met3 over
  the met3 track of its input, or a mid inverter's output took the input
  strip's only track. With the trunk's double spacing the next track is
  unusable too, so the input jogged two tracks on met2 (runs of 1.69 to
  1.71 um).
* A reserved met4 track or a strap over the cell, so a stack could not go
  straight up to met4 and ran along met3 over its neighbour's pin.
* Inverter input strips that no met3 track crosses in their row's
  orientation (88 trunk pins of mid inverters, taps and one delay buffer).
* Under a strap, a pin whose only met3 track runs next to a rail. Its wire
  passes 0.44 to 0.54 um from the supply via pad at the rail (the four
  close segments).
* Three antenna diodes on ``clk_reg`` joined on met1 (a run touching three
  pins).

Routed alone, with nothing but pins and supply shapes around them, the trunk
nets still had 44 segments in 19 runs and 5 close ones, so the order of
routing alone did not remove these causes.

Fixes
-----

* **Placement of the tree stages** (``flow/tree_sites.tcl``, STAGE SITES in
  ``flow/cts.tcl``). After mirroring, every stage with a trunk pin goes to
  the nearest site and orientation where each trunk pin has a via stack
  point inside the pin, clear of its neighbours' pins and of the supply
  via pads under the straps, and is then fixed. 136 of 1,336 trunk pins had
  none; 133 of 823 stages moved, 91 of them one row over, at most 11.8 um.
* **Routing order** (``flow/route.tcl``, ``flow/trunk_keepouts.tcl``). The
  trunk nets are routed first with every other signal net set special, and
  with the strap halos and input windows of route-16. Each net that still
  has a run or a close segment is then routed again, still alone: first by
  itself with windows and shoulders at the pins its runs touch and halos
  round the supply shapes near it, then with the other trunk nets of the
  same cells. An attempt is kept only when it lowers the misses, adds no
  router violation and lengthens no net by over 5% and 10 um; otherwise the
  old wires are put back. The trunk wires are then held as special wires
  while every other net is routed, and in each later detailed route.
* **ECO stage.** The router's own antenna repair puts in diodes during an
  ECO round; they now get their partners, and a round that still has a
  lone diode is not kept (design review R27).

Results
-------

======================================  ===========  ===========
figure                                  route-16     route-17
======================================  ===========  ===========
trunk nets                              516          516
routed stage: off met3/met4, close      48, 5        2, 4
  (whole count)                         (19 runs)    (1 run)
final: off met3/met4, close             34, 4        0, 0
pin-access shapes on met1/met2          294          82
ECO rounds, kept round                  5, 3         5, 5
clk_core insertion, skew (ns)           3.482,       3.457,
                                        0.546        0.581
clock delay buffers                     446          446
routed WNS ss, hold ff (ns)             +0.211,      +0.310,
                                        +0.104       +0.095
router DRC, antenna nets                0, 0         0, 0
padding, reserved-track shapes          0, 0         0, 0
======================================  ===========  ===========

The rule report on the final database lists no trunk segment off met3/met4
and none too close::

    trunk nets: 516, leaf nets: 1240, pin-access shapes on met1/met2: 82, low-layer runs not pin access: 0
    trunk segments off met3/met4: 0 (516 of 516 trunk nets routed)
    trunk segments closer than twice minimum spacing: 0 of 3126 trunk segments on met3/met4
    padding violations: 0 of 21351 padded cells
    block shapes on reserved tracks: 0 (signal 0, supply 0, pins 0) over 572 tracks
    RULES PASS

The routing stage left six misses: one run at ``clock_mid_174``'s output,
two pairs of close segments between ``clk_reg`` and ``clknet_0_clk_reg``
(0.58 um from each other's via pads) and two at a supply pad. Three of them
appeared after the trunk was mended, on nets that the antenna repair had
routed again. The ECO stage's rounds went 6, 18, 5, 7, 3 and 0.

Trials
------

Each trial was judged on the routed database with the whole count (off
met3/met4 and close, before the ECO stage unless noted).

======================================================  ==================
trial                                                   result
======================================================  ==================
route-16 routing stage                                  48 (19 runs), 5
trunk nets routed alone, nothing else changed           44 (19 runs), 5
via stacks pre-made on the trunk pins as special wires  router found no
                                                        access point to
                                                        those pins; dropped
windows on every trunk pin while routed alone           130 (51 runs), 12;
                                                        dropped
the same with shoulders                                 58 (31 runs), 150;
                                                        dropped
rounds of windows with shoulders on the missing nets    9 (4 runs), 7, but
                                                        a tap net 545 um
                                                        longer; replaced
every supply met3 pad grown while the trunk is routed   0 close, but the
                                                        hub and entry nets
                                                        45 um longer;
                                                        replaced by local
                                                        halos
per-net mending with undo                               3 misses on 2 nets
held trunk grown by one spacing                         insertion 3.538 ns
held trunk grown by two, three spacings (second pass    3.474, 3.461 ns
only)
tree stages placed for clean stacks, route-16 routing   39 (17 runs), 6;
                                                        after ECO 18 (8), 0
ECO rounds holding the trunk nets that are not          46 misses in the
routed again, on route-17's routed design               first round; taken
                                                        in route-18 with
                                                        rounds from the
                                                        best one
======================================================  ==================

With the trunk held by wires grown one spacing, the other nets packed along
it at exactly twice the spacing. The hub net's extracted capacitance rose
4.7% at a shorter length and every stage of the latest branch came out
later, 0.056 ns in all, so the held wires are grown by three spacings. That
costs about 1% of the met3 and met4 tracks.

Not done
--------

The ECO stage still rips up whole nets in a routed design, and its rounds do
not improve steadily; on route-17 it reached zero only in its last round.
The skew room is 19 ps by the project's report.
