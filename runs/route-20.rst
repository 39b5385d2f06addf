route-20: long wires split on the global routes
===============================================

route-20 is built by the committed flow in ``build/flow`` at commit 43b6ad8,
from synthesis to GDS, at 8 threads. Against route-19 the repair on the
global routes also splits wires over 800 um.

The whole sign-off run on route-19 passed its electrical check but failed
the antenna check on one net, and was stopped::

    FAIL  antenna      0 of 1 items passed, 130 s
            fail nets: 1 nets break an antenna rule: _006891_ on met3 at u_channel1.u_frame_ram1.u_macro/web0 (ratio 3371.33, at most 3121.64)

The net runs 906 um from an ``inv_8`` to the SRAM's ``web0`` pin and carries
a diode with its two partners. The routing stage's antenna check read the
same net at a met3 side-area ratio of 149 against 3,121.64, because it
counts the diodes' diffusion as gate area as well, so the repair saw no
need to act. With wires over 800 um split, the repair found 134 long wires,
inserted 163 buffers in 154 nets and resized 141 cells.

======================================  ===========  ===========
figure                                  route-19     route-20
======================================  ===========  ===========
routing stage: misses left              0, 4         2, 3
  (off met3/met4, close)
ECO rounds, kept round                  1, 1         1, 1
final: off met3/met4, close             0, 0         0, 0
trunk segments in the spacing check     8,262        8,298
clk_core insertion, skew (ns)           3.426,       3.416,
                                        0.580        0.569
clock delay buffers                     446          446
routed WNS ss, hold ff (ns), final      +0.307,      +0.302,
                                        +0.102       +0.101
router DRC, antenna nets, lone diodes   0, 0, 0      0, 0, 0
padding, reserved-track shapes          0, 0         0, 0
======================================  ===========  ===========

The routing stage left a met2 hop of ``clk_reg`` among its antenna diodes
and two met3 pieces of ``clknet_0_clk_reg`` 0.44 um from another net's wire,
all beside the ``clk_reg`` root buffer, and the ECO stage's first round
routed them again with their neighbours. The rule report on the final
database::

    trunk nets: 516, leaf nets: 1240, pin-access shapes on met1/met2: 124, low-layer runs not pin access: 0
    trunk segments off met3/met4: 0 (516 of 516 trunk nets routed)
    trunk segments closer than twice minimum spacing: 0 of 8298 trunk segments on met3/met4
    padding violations: 0 of 21351 padded cells
    block shapes on reserved tracks: 0 (signal 0, supply 0, pins 0) over 572 tracks
    RULES PASS
