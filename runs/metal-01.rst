metal-01: the valid-pause change on the metal layers
====================================================

Layout of the engineering change ``eco/02_valid_pause`` (release 1.4), built on commit 101a88e: a
metal-only change of release 1.3's routed layout (patch-01), made by
``flow/metal_eco.tcl`` with the edit ``eco/02_valid_pause/metal.tcl``, at 8
threads in 55 s.

The change needs ``write_gap <= ~write_accept`` on every ``clk_adc`` edge.
Synthesis had built the inverse of the write accept in both channels for
the write pointer's enables, so no spare cell was needed. The edit moves the
data pin of each channel's ``write_gap`` flop (``sdfstp_1``, set at reset)
onto that net, and the ``o21a_1`` that fed it before keeps its place
without a load. ``make gap-cone-check`` evaluates each cone over all 4,096
values of its register inputs in patch-01's netlist and fails when it is
given the old net.

==========  =========================================  ===================  ====================
channel     pin moved                                  from net (driver)    to net (driver)
==========  =========================================  ===================  ====================
0           ``u_channel0.u_sample_fifo.write_gap/D``   ``_021053_`` o21a_1  ``_013392_`` nand4b_1
1           ``u_channel1.u_sample_fifo.write_gap/D``   ``_009923_`` o21a_1  ``_009864_`` inv_1
==========  =========================================  ===================  ====================

Stage log::

  metal eco: 314421 cells after the edit, the same masters and places as in the input
  metal eco: 4 nets to route
  metal eco: 314421 cells after routing, the same masters and places as in the input
  metal eco figures: 0 spares used, 2 load pins moved, 4 nets routed again, 0 cells added, removed, moved or resized
  nets not reaching every pin: 0
  antenna violations: 0
  router violations: 0

Masks
-----

Only the four nets of the moved pins have new wires (``make
check-wires-eco2``: 516 trunk nets unchanged, 4 other nets with new wires,
all of them rerouted by the stage). Their wires and vias differ on li1 (the
router's pin-access pieces), met1, met2 and met3, with the vias mcon, via
and via2. Via3, met4, via4 and met5 carry no change, and the sign-off's
``frozen`` check holds them with the base layers, ports, pins, pin order,
outline and clock tree (10 of 10 items). The masks that change are li1,
mcon, met1, via, met2, via2 and met3.

Results
-------

=================================  ==================  ==================
figure                             patch-01            metal-01
=================================  ==================  ==================
cells added, removed, moved,       570, 42, 0, 0       0, 0, 0, 0
resized (sign-off)
nets rerouted (sign-off)           273                 4
rule report                        0 / 0 / 0 / 0       0 / 0 / 0 / 0
clk_core insertion, skew (own      3.418, 0.570 ns     3.418, 0.570 ns
report, slow-corner rules)
setup at ss, hold at ff (stage)    +0.262, +0.101 ns   +0.262, +0.101 ns
=================================  ==================  ==================

The moved pins have 21.102 ns (channel 0) and 20.132 ns of setup on the
25 ns ``clk_adc`` at the slow corner, and 0.477 and 0.578 ns of hold at
the fast corner, on the stage's estimate with the flow's extraction rules.
The tie and scan checks pass on the layout (every SRAM port-1 pin reached,
7,268 flops on the chains and the 72 spare flops off them), and ``make
equiv-synth LAYOUT=02_valid_pause`` proves the change's synthesized netlist
against its RTL.

Not done: the two ``o21a_1`` cells without a load are left in place, since
a metal-only change cannot remove them, and all 72 spare groups stay free.
