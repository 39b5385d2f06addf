route-15: the clock trunk held to met3/met4, and the ECO stage
==============================================================

route-15 is built by the committed flow in ``build/flow`` at commit 54d8b7b,
from synthesis to GDS. Against route-14 it changes the synthesis register
names (bits of unpacked arrays counted over the whole array), the met3
tracks, the clock tree's balancing estimates and mirroring, the routing
stage's trunk keep-outs, and adds the ECO stage (``flow/eco.tcl``). The RTL
is that of route-14.

Results
-------

======================================  ===========  ===========
figure                                  route-14     route-15
======================================  ===========  ===========
cells after synthesis                   46,430       46,430
trunk nets                              510          640
trunk segments off met3/met4            402          18
closer than twice minimum spacing       29           0
pin-access shapes on met1/met2          1,491        362
clk_core insertion, skew (ns)           3.233,       3.447,
                                        0.486        0.475
routed WNS ss, hold ff (ns)             +0.520,      +0.816,
                                        +0.113       +0.095
router DRC, antenna nets                0, 0         0, 0
padding, reserved-track shapes          0, 0         0, 0
======================================  ===========  ===========

The ECO stage's rounds on route-15, each counting both trunk misses::

    eco round 0: 41 trunk misses
    eco round 1: 36 trunk misses
    eco round 2: 31 trunk misses
    eco round 3: 23 trunk misses
    eco round 4: 18 trunk misses
    eco round 5: 18 trunk misses
    eco: round 4 kept, 18 trunk misses
    timing eco          ss_100C_1v60  WNS   0.816 ns  TNS     0.000 ns  hold   0.526 ns
    timing eco          ff_n40C_1v95  WNS   4.926 ns  TNS     0.000 ns  hold   0.095 ns

Causes and fixes
----------------

We read the misses net by net in the routed database after each change. The
figures below are trunk segments off met3/met4 and segments too close; the
first rows are on the route-14 database, the rest on the present netlist.

==============================================================  ==========
change                                                          result
==============================================================  ==========
route-14                                                        402, 29
router holds every trunk net to met3-met4                       136, 67
every met4 strap lined with a halo while routing                139, 3
trunk nets routed first, vias kept in pins (dropped)            138, 2
met3 tracks moved onto met1 tracks                              113, 0
pin windows on narrow trunk inputs (present netlist)            84, 10
up to five ECO rounds with windows, shoulders, supply halos     29, 6
tree balanced on estimates that follow extraction               62, 4
clock stages mirrored toward their loads                        18, 0
==============================================================  ==========

* The clock layer range of the routing layers binds only global routing.
  The detailed router joined trunk pins a few microns apart on met1 and
  met2. A router hook now holds every trunk net to met3-met4, ways into
  pins aside.
* The router keeps the trunk rule's double spacing to other nets but not to
  supply shapes. Every met4 strap is lined with a halo while the detailed
  router runs (it was done only beside met4 guides before), and in the ECO
  stage each supply shape that a miss came near gets one too.
* On the default offsets every met3 track lay half a met1 pitch from the
  met1 tracks, so a via stack from a cell pin always needed a met2 jog, and
  a jog that ends a few nanometres short of the pin is not pin access under
  the rule. The floorplan now puts the met3 tracks on met1 tracks, which cut
  the pin-access pieces from 1,488 to 596 on the route-14 netlist.
* Most remaining misses were at the inputs of ``clkbuf_4`` delay buffers
  whose met3 track over the pin was taken, mostly by the buffer's own output
  net, stacked on the same track beside the input and run over it toward a
  load on the input's side. Every narrow trunk input now gets a met2 window
  at its stack while routing, and the tree's buffers and inverters are
  mirrored so that each output faces its loads (655 stages), which cut the
  routed misses from 100 to 41.
* The ECO stage rips up each missing trunk net with every net within a
  micron, adds shoulders on the neighbouring met3 tracks and a met1 cut
  around the pin, and routes again. It stops improving near 18.

Holding the trunks on met3/met4 made the routed branches 0.04 to 0.23 ns
faster than the placement estimates that the tree is balanced on, unevenly
by tap, and the skew rose from 0.49 ns at the tree to 0.58 ns routed (0.64
ns by sign-off's measure). Balanced on estimates that follow the extraction
rules, the routed tree keeps 0.475 ns.

Tried and dropped: the ECO with met3 strips on the pin's own track (misses
rose to 104), windows on output pins (208), met3 shoulders at every window
while routing (139), a strip between each delay buffer's input and output
(84 too close), a met1 cut at every window while routing (route time 200 s
and 75 too close), and windows reaching into neighbouring cells (a short
in the ECO round, which the stage then refused). Two cell sites of padding
around trunk cells made no difference to the count and were dropped.

Remaining misses
----------------

The 18 segments are short met1 and met2 pieces at eleven input pins of
delay, leaf and mid stages. At three the met3 track over the pin carries
another net. At seven the router ran met1 from the pin to a stack outside
the window, out of the cell (the inputs of ``clkbuf_16`` leaves lie 0.085
um from the cell's edge) or over the area kept free for the output pin.
One mid inverter's input holds no crossing of a met2 and a met3 track. The
rule stays open in ``signoff/pending``.
