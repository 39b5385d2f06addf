route-16: the clock tree aimed below its latest arrival
=======================================================

route-16 is built by the committed flow in ``build/flow`` at commit fa7f93d,
from synthesis to GDS. It differs from route-15 in one line of the clock
tree stage: the delay buffers and the smaller stage sizes aim 0.12 ns below
the tree's latest estimated arrival instead of at it.

On route-15 the clock report, extracting with the kit's slow-corner rules
as sign-off does, read 3.597 ns for the latest ``clk_core`` arrival against
the 3.5 ns limit (``runs/signoff-06.rst``). The latest sinks sat behind
leaves and delay buffers that the tree had balanced up to its latest
estimate, and routed they came out up to 0.2 ns later. A leaf that drives
17 registers under one mid inverter was 0.4 ns later than registers under
its sibling leaves, so removing a delay buffer above both did not help.
Aimed 0.12 ns lower, those branches keep that much room, and the branches
that nothing delays set the latest arrival again.

======================================  ===========  ===========
figure                                  route-15     route-16
======================================  ===========  ===========
clk_core insertion, skew (ns),          3.597,       3.482,
slow-corner extraction rules            0.483        0.546
clock delay buffers                     not noted    446
trunk nets                              640          516
trunk segments off met3/met4            18           16
closer than twice minimum spacing       0            4
ECO rounds, kept round                  5, 4         5, 3
routed WNS ss, hold ff (ns)             +0.816,      +0.211,
                                        +0.095       +0.104
router DRC, antenna nets                0, 0         0, 0
padding, reserved-track shapes          0, 0         0, 0
======================================  ===========  ===========

Both clock limits are now met by the project's report, with 18 ps of
insertion and 54 ps of skew to spare. The setup slack fell with the
shorter aim, and stays positive. The four close segments are met3 pieces of
one tap net, 0.44 um from the met3 pads of supply vias beside a met4 strap,
which the ECO stage's supply halos did not move. The trunk rule stays open.
