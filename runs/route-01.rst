route-01: first clock tree and routing
======================================

The stitched database went through the designed clk_core trunk
(``clkbuf_16`` repeaters from the north-east entry, taps feeding the tree
builder), timing repair at both corners, global and detailed routing and
antenna repair, at commit fd20c70 plus the back-end scripts.

=================================  ==========================
figure                             value
=================================  ==========================
global-route overflow              0 tracks over capacity
slow corner after routing          WNS +0.634 ns, hold +0.381 ns
fast corner after routing          WNS +4.574 ns, hold +0.091 ns
router DRC                         4 met3 shorts
antenna violations                 0 after two extra repair rounds
clk_core insertion, skew           2.720 ns, 1.326 ns
trunk segments off met3/met4       1,309
padding violations                 0 of 21,194
block shapes on reserved tracks    0 over 572 tracks
=================================  ==========================

Causes, as read from the reports and the layout:

* The four shorts sat at the west edge of both history SRAMs, where the
  router reached the port-1 clock and address pins that the wrappers tied
  off. Those pins cannot be reached clear of the reserved met4 tracks, and
  port 1 is now held off by ``csb1`` alone (commit bd00e26).
* About 1,000 of the off-layer trunk segments are met2 pin-access stubs of
  1 um or less. The other 308 lie on nets that drive clock gates and inside
  the gated subtrees, and the ``clk_core`` port pin is on met2.
* The skew comes from the gated subtrees, which the tree builder does not
  balance against the free branches when it builds from listed tap nets.
  The detector's gated tree is 7 levels deep because its registers spread
  over 1.3 mm.
