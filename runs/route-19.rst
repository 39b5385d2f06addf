route-19: slew repaired on the global routes
============================================

route-19 is built by the committed flow in ``build/flow`` at commit d356b68,
from synthesis to GDS, at 8 threads. It differs from route-18 in one step of
the routing stage: slew and capacitance are repaired on the global routes,
with a 10% margin, ahead of the setup and hold repair.

A whole sign-off run on route-18 failed its electrical check on two address
pins of one frame SRAM, and was stopped there::

    FAIL  electrical   17 of 19 items passed, 326 s
            fail slew/func/ss_100C_1v60: 2 pins over; worst u_channel1.u_frame_ram1.u_macro/addr0[0] 1.56 ns (at most 1.5), u_channel1.u_frame_ram1.u_macro/addr0[1] 1.511 ns (at most 1.5)

On route-16 those pins were driven by ``buf_6`` and ``buf_4`` slew buffers
from the placement stage's repair. On route-18 the setup repair after the
tree had replaced them with ``clkinv_2`` cells 850 um from the pins, which
the placement estimate passed and the routed nets did not. The repair on the
global routes found 2 slew and 1 capacitance violations, resized 14 cells
and inserted 18 buffers.

======================================  ===========  ===========
figure                                  route-18     route-19
======================================  ===========  ===========
routing stage: misses left              0, 4         0, 4
  (off met3/met4, close)
ECO rounds, kept round                  1, 1         1, 1
final: off met3/met4, close             0, 0         0, 0
trunk segments in the spacing check     8,272        8,262
clk_core insertion, skew (ns)           3.429,       3.426,
                                        0.583        0.580
clock delay buffers                     446          446
routed WNS ss, hold ff (ns), final      +0.316,      +0.307,
                                        +0.099       +0.102
router DRC, antenna nets, lone diodes   0, 0, 0      0, 0, 0
padding, reserved-track shapes          0, 0         0, 0
======================================  ===========  ===========

The rule report on the final database::

    trunk nets: 516, leaf nets: 1240, pin-access shapes on met1/met2: 128, low-layer runs not pin access: 0
    trunk segments off met3/met4: 0 (516 of 516 trunk nets routed)
    trunk segments closer than twice minimum spacing: 0 of 8262 trunk segments on met3/met4
    padding violations: 0 of 21351 padded cells
    block shapes on reserved tracks: 0 (signal 0, supply 0, pins 0) over 572 tracks
    RULES PASS

The routing stage left the same four segments as on route-18, a met1 run
joining two of ``clk_reg``'s antenna diodes, and the ECO stage's first round
mended them.

A whole sign-off run on route-19 then failed its antenna check on one net
into an SRAM pin, which route-20 mends (``runs/route-20.rst``).
