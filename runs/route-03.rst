route-03: rebuilt clock tree, trunk rule counted as written
===========================================================

The clock tree was rebuilt after route-02, and the run was repeated at
commit 8f27569, which also gives the tree's nets names of their own.

Diagnosis of route-02
---------------------

Timed again with extracted parasitics (the clock report had timed without
wires), route-02's tree was 5.446 ns of insertion and 2.369 ns of skew, not
2.911 and 1.542. Its hub sat at x = 1,266 um, so the repeater trunk ran about
2 mm and took 1.79 ns before the taps. The gated subtrees were built apart
from the free branches and spread from 0.64 to 1.94 ns below their gates,
and the detector's gate fed registers spread over 1.3 mm.

Measured at the tree stage, with placement parasitics:

==================================================  =========  ===========
structure                                           insertion  skew/spread
==================================================  =========  ===========
tree builder on the whole clock from the port       3.71 ns    0.56 ns
own repeater trunk, tree builder under each tap     4.0-4.8 ns
own buffer tree, 7 stages                           4.06 ns
inverter tree, gate copies, leaves of 32 (kept)     3.13 ns    0.75 ns
==================================================  =========  ===========

The kept tree is balanced by abutted delay cells on early leaves.

Results
-------

=================================  ==============  ==============
figure                             route-02        route-03
=================================  ==============  ==============
clk_core insertion (extracted)     5.446 ns        3.197 ns
clk_core skew (extracted)          2.369 ns        0.542 ns
slow corner WNS, hold              +0.501, +0.340  +0.669, +0.287
fast corner WNS, hold              +4.559, +0.066  +4.649, +0.091
global-route overflow              0               0
router DRC, antennas               0, 0            0, 0
trunk segments off met3/met4       169             281
pin-access shapes on met1/met2     895             915
padding violations                 0               0
block shapes on reserved tracks    0 of 572        0 of 572
=================================  ==============  ==============

The trunk counts are both under the rule as now written (route-02's 1,165
counted leaf nets too).

Open
----

242 of the 281 trunk segments are on the short nets between a delay cell
and the leaf buffer it feeds. The global router gives them met3 and met4,
but the detailed router joins the two abutted pins with 1.5 to 2.6 um of
met1 or met2. The rest are met2 stubs of 1.5 to 2.6 um where a via2 lands
on a met3 track cleared for the double spacing. Spacing the delay cells
20 um apart raised the count to 750. The skew margin is 58 ps.
