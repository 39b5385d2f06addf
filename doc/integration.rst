Integration notes
=================

``durian_ssc`` is delivered as a hard block with its GDS, LEF abstract,
Liberty timing model, netlist, SPEF and SDC, all built by ``make`` from this
repository. These notes say what the controller top must provide around it.
Port functions are in the interface document (``doc/interface.rst``).

Clocks and resets
-----------------

* ``clk_core`` (80 MHz) enters on the north edge within 20 um of the
  north-east corner, where the controller's clock spine ends. The block's
  insertion delay is at most 3.5 ns at the slow corner, so that it balances
  with the servo controller, which is clocked from the same root.
* ``clk_adc`` (40 MHz) comes with the ADC data on the west edge, and
  ``clk_reg`` (25 MHz) with the register port on the north edge. The three
  clocks are asynchronous and are constrained as such.
* ``rst_core_n``, ``rst_adc_n`` and ``rst_reg_n`` are asserted
  asynchronously and released inside the block through synchronizers. Each
  may be asserted alone, as the interface document's reset section
  describes.

Port timing
-----------

The block's constraints assume the specification's budgets, measured from
the mean clock arrival at the block's registers:

===========================  ======  =========================
ports                        clock   external delay
===========================  ======  =========================
``adc0_*``, ``adc1_*``       adc     11 ns input
``pos_valid``, ``pos_data``  core    5.0 ns output
``pos_ready``                core    5.6 ns input
``reg_*``                    reg     18 ns input and output
``scan_*`` (shift only)      each    20 ns input and output
===========================  ======  =========================

Every input is assumed driven by a ``sky130_fd_sc_hd__buf_4`` and every
output loaded with 20 fF. ``pos_ready`` reaches the output register's load
enable and the link queue through one gate level, so the controller must
drive it from a flop.

Physical
--------

* Signals use met1 to met4 and power met4 and met5. The block's supply pins
  (``VDD``, ``VSS``) are its met5 straps, to be joined by the top's grid.
* One met4 track in five, evenly spread over the outline, is kept free of
  the block's shapes for the controller's own nets. The LEF abstract shows
  these tracks open. Over an SRAM a track is blocked only under the macro's
  own met4, so short openings remain between its bars.
* Static IR drop inside the block is held to 3% per rail at the slow corner
  with 6 mW in each SRAM. The drop of the top's grid adds to this, so the
  chip's own budget must allow for the sum.

Test
----

The block has 10 scan chains: 8 on ``clk_core``, one on ``clk_adc`` and one
on ``clk_reg``. Shift runs every clock at 50 ns with ``scan_en`` and
``test_mode`` high. ``test_mode`` bypasses the reset synchronizers and holds
every SRAM chip select inactive, so the SRAMs are not tested by scan.

Views
-----

``make views`` writes the hand-off views into ``build/views`` from the final
layout, and fails unless the checks below pass.

=================================  ============================================
file                               contents
=================================  ============================================
``durian_ssc.gds``                 final layout, merged with the cells' and
                                   SRAMs' own layouts
``durian_ssc.lef``                 abstract: pins, met1 to met3 covered whole,
                                   met4 covered except the reserved tracks
``durian_ssc.v``                   netlist for timing, without fill and taps
``durian_ssc_power.v``             netlist with supply connections, every cell
``durian_ssc_<corner>.lib``        timing model, one for each corner
``durian_ssc_<corner>.spef``       parasitics, max, nominal and min rules
``durian_ssc_<mode>.sdc``          constraints of ``func`` and ``shift``, as
                                   read on the slow corner's parasitics
``rule_compliance.rst``            the three rules as derived and their counts
=================================  ============================================

The abstract is checked against the layout for its outline, every pin by
name, layer and place, cover of every met1 to met4 shape of the block, and
the openings of each reserved track. The log lists the spans of the tracks
that each SRAM's metal blocks.

The timing models are written from the block constraints without the input
driving cells. Their setup and hold arcs include the block's 5% derates (10%
on the SRAMs). Their clock-to-output arcs and clock tree paths do not, so the
top's own derates must reach the model's delay arcs as they reach any cell.
The resets, ``scan_en`` and ``test_mode`` have setup arcs only, and those arcs
give the clock latency its usual credit. The block's own bound on these
inputs, 12.5 ns without clock latency, cannot be carried by a model, so the
top must keep it in its own constraints.

Each model is checked against the routed netlist with its SPEF. Both are
timed at their corner under the same constraints: the clocks, budgets,
``buf_4`` drivers and 20 fF loads above, with the block's derates. The port
slacks for setup and hold and the clock latencies must agree within 20 ps,
which is under half the 50 ps hold uncertainty of every clock. The largest
differences measured were these:

===============  =========  ========  =========
corner           setup      hold      latency
===============  =========  ========  =========
ss_100C_1v60     8.8 ps     3.6 ps    4.2 ps
tt_025C_1v80     3.4 ps     1.9 ps    2.2 ps
ff_n40C_1v95     3.5 ps     1.9 ps    1.5 ps
===============  =========  ========  =========

The GDS is the one that sign-off judges by DRC and LVS, and the netlist with
supplies is not checked apart. ``make views-bad`` shows each of the project's
view checks failing on a damaged copy of its view.
