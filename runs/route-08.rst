route-08 and route-09: clkbuf_16 leaves, macro places in the GDS, one more antenna repair
=========================================================================================

route-08 is built by the committed flow at commit 1b023ed in ``build/flow``,
from synthesis to GDS. It carries the RTL of route-06, the read-net and
antenna changes of route-07 and a new clock tree. A whole sign-off run on
it (`signoff-03 <signoff-03.rst>`_) found the SRAMs misplaced in the GDS
and one antenna net, and route-09 (commit c85f98c, the same tree and
placement) fixes both. route-09 is the layout of the whole sign-off run
`signoff-04 <signoff-04.rst>`_.

Clock tree
----------

Every sign-off run so far failed clock-pin slew at the typical corner (501 ps
against 150 ps). The slew at a register pin was within a few picoseconds of
the slew at its driver, so the wire's resistance hardly counted, and the
drivers carried too much load. Measured on route-05's extraction at the
typical corner:

===========================================  =====  ======  ======
driver of register clock pins                pins   median  worst
===========================================  =====  ======  ======
``clkbuf_4`` delay cells behind gate copies  4,114  371 ps  488 ps
``sdlclkp_4`` gate copies                      466  379 ps  537 ps
``clkbuf_8`` leaves                          2,251  212 ps  468 ps
``clkbuf_16`` leaves of clk_adc and clk_reg    327  107 ps  110 ps
===========================================  =====  ======  ======

A 32-register group carries 125 to 150 fF. A ``clkbuf_16`` reaches 110 ps at
about 90 fF, so every register now hangs on a ``clkbuf_16`` leaf of at most
16 registers whose pin and wire estimate fits under 90 fF, and a gate copy
drives leaves instead of registers. Balancing puts delay cells ahead of
early mid inverters first and then ahead of early leaves. A first version
that split leaves wider than 200 um left far registers on leaves of their
own and pushed insertion to 3.48 ns, so the capacitance estimate decides.

GDS merge
---------

route-06 and route-08 had the six SRAMs away from their places in the GDS,
which sign-off LVS reported. The merge passed the SRAM LEFs by a path
relative to the checkout, which the layout reader counts from the DEF's
folder, so it made dummy macros with only a warning and put each turned
macro's origin at its DEF point, and the merge then moved the macro onto
its outline. With absolute paths (commit 1b023ed) the reader found the
LEFs and placed the outlines itself, and the same move then shifted every
turned SRAM by its own size. The merge now reads the block points from the
DEF, moves only a macro whose origin sits at its point, and stops on any
other place. It gives the same GDS with either kind of path.

Antennas
--------

Sign-off read one net of route-08 at exactly its limit::

    net5831 on met3 at u_channel1.u_lms_equalizer.error[4]$_DFFE_PP0P_/SCD
      (ratio 400.00, at most 400.00)

The router's final check passes a net at its limit, and its repairs with a
margin run only before detailed routing. The detailed routes now get one
more repair at the 30% margin, which put 357 jumpers on 340 nets, before the
last detailed route, and sign-off's antenna check passes on route-09.

Results
-------

=================================  ==============  ==============
figure                             route-05        route-09
=================================  ==============  ==============
cells after synthesis              45,708          45,770
slow corner WNS, hold (router)     +0.498, +0.634  +0.801, +0.663
fast corner WNS, hold (router)     +4.619, +0.173  +4.817, +0.167
clk_core insertion, skew           3.273, 0.343    3.312, 0.306
latest late less earliest early    0.622 ns        0.592 ns
leaves, mids, delay cells          75, 38, 471     489, 48, 615
antenna diodes                     not counted     81
router DRC, antennas (router)      0, 0            0, 0
trunk segments off met3/met4       322             402
padding, reserved-track shapes     0, 0            0, 0
placed utilization                 46.5%           47%
=================================  ==============  ==============

The trunk count rose: 195 segments are at the abutted delay cells (434
with the old tree on the same netlist) and about 175 are new, on the
outputs of gate copies, which are now trunk nets whose leaf sits about
10 um away. The router joins those pins on met1 and met2.
