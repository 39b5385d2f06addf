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
  (``vccd1``, ``vssd1``) are its met5 straps, to be joined by the top's grid.
* One met4 track in five, evenly spread over the outline, is kept free of
  the block's shapes for the controller's own nets. The LEF abstract shows
  these tracks open. Over an SRAM the track is blocked by the macro's own
  metal.
* Static IR drop inside the block is held to 3% per rail at the slow corner
  with 6 mW in each SRAM. The drop of the top's grid adds to this, so the
  chip's own budget must allow for the sum.

Test
----

The block has 10 scan chains: 8 on ``clk_core``, one on ``clk_adc`` and one
on ``clk_reg``. Shift runs every clock at 50 ns with ``scan_en`` and
``test_mode`` high. ``test_mode`` bypasses the reset synchronizers and holds
every SRAM chip select inactive, so the SRAMs are not tested by scan.
