route-04 and route-05: port buffers, SRAM read registers, scan input buffers
============================================================================

Two rebuilds from synthesis after signoff-01, each in a build folder of its
own so that the sign-off run of the one before could go on.

* route-04 (build ``flow2``, the commit before a87a011): ``buffer_ports`` in
  placement, the slew limit on the design, the GDS merge that moves turned
  SRAMs to their outlines, and the stitcher taught the inverting and double
  buffers on ``scan_en``.
* route-05 (build ``flow3``, commit a87a011): as route-04, plus each SRAM
  read register placed beside its ``dout0`` pin outside the halo before
  legalization, and a buffer at every scan input.

=================================  ==============  ==============
figure                             route-04        route-05
=================================  ==============  ==============
slow corner WNS, hold (router)     +0.636, +0.635  +0.498, +0.634
fast corner WNS, hold (router)     +4.649, +0.168  +4.619, +0.173
clk_core insertion, skew           3.272, 0.322    3.273, 0.343
latest late less earliest early    0.603 ns        0.622 ns
router DRC, antennas (router)      0, 0            0, 0
trunk segments off met3/met4       331             322
padding, reserved-track shapes     0, 0            0, 0
sign-off antenna                   6 nets          1 net
sign-off electrical                2 SRAM outputs  pass
                                   over capacity,
                                   4 scan inputs
                                   unbuffered
=================================  ==============  ==============

The port buffers took the antenna failures from 8 nets to the 6 scan
inputs that the stitcher wired straight to their first flop. After the
stitcher buffered them, one internal net is left at a ratio of 3,131
against 3,060, about 2% over, which the router's own repair with a 30%
margin did not see. Placing the read registers beside their pins brought
the two ``dout0`` loads (30.4 fF against 27.6 fF) inside the SRAM's limit.
