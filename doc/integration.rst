Integration notes
=================

``durian_ssc`` is delivered as a hard block with its GDS, LEF abstract,
Liberty timing model, netlist, SPEF and SDC, all built by ``make`` from this
repository. These notes say what the controller top must provide around it.
Port functions are in the interface document (``doc/interface.rst``). The
figures are from the layout of release 1.3, patch-01, and its whole
sign-off run (``runs/signoff-09.rst``).

Clocks
------

The three clocks are asynchronous to each other, and every crossing between
them goes through the block's own synchronizers, so their phases are free.
Their rates are bound, though. ``clk_adc`` must not run faster than half of
``clk_core``, because the FIFO delivers at most one sample every second core
cycle (``doc/spec.rst``, section Throughput). With an ADC clock 100 ppm fast
the FIFO drops a sample about every 250 us and flags the next one as a gap,
so each drop invalidates a frame. Both clocks must therefore come from one
reference, or ``clk_core`` must run fast of twice the ADC clock by at least
the two oscillators' combined tolerance.

=============  ========  ==========================================  ============================
clock          period    entry                                       insertion, ss / tt / ff
=============  ========  ==========================================  ============================
``clk_core``   12.5 ns   met4, north edge, within 20 um of the       3.105 / 1.727 / 1.162 ns
                         north-east corner
``clk_adc``    25 ns     met3, west edge, with the ADC data          1.603 / 0.915 / 0.618 ns
``clk_reg``    40 ns     met4, north edge, with the register port    1.028 / 0.573 / 0.381 ns
=============  ========  ==========================================  ============================

Insertion is the mean arrival at the block's registers, as the sign-off
command reports it. The servo controller is clocked from the same root as
``clk_core``, so the top balances its own registers to the block's insertion
at each corner. The figures are those of patch-01 (``runs/signoff-09.rst``).
The latest ``clk_core`` arrival is 3.418 ns at the slow corner and the
spread of arrivals 0.536 ns by sign-off (0.570 ns by the project's clock
report), within 3 ps of release 1.2's.

Ports
-----

The block's constraints assume the specification's budgets. An external
delay is measured from the mean clock arrival at the block's port registers,
which lie within 0.289 ns of the mean arrival of all registers.

===========================  ======  =========================
ports                        clock   external delay
===========================  ======  =========================
``adc0_*``, ``adc1_*``       adc     11 ns input
``pos_valid``, ``pos_data``  core    5.0 ns output
``pos_ready``                core    5.6 ns input
``reg_*``                    reg     18 ns input and output
``scan_*`` (shift only)      each    20 ns input and output
===========================  ======  =========================

* Every input is assumed driven by a ``sky130_fd_sc_hd__buf_4`` and every
  output loaded with 20 fF.
* ``pos_ready`` reaches the output register's load enable and the link queue
  through one gate level, so the controller must drive it from a flop.
* Every switching port has a buffer placed beside its pin. A long route from
  the top therefore ends on that buffer's input, and the top's antenna check
  sees one gate at each input port.
* The resets, ``scan_en`` and ``test_mode`` are bounded at 12.5 ns without
  clock latency; see Views for how the timing model carries them.

Resets and first access
-----------------------

``rst_core_n``, ``rst_adc_n`` and ``rst_reg_n`` are asserted asynchronously
and released inside the block through synchronizers. Each may be asserted
alone, as the interface document's reset section describes.

* A register request raised during a reset is acknowledged once, after the
  reset ends. A request cut by a core reset is issued again by the block.
  The block holds every answer two core cycles before it acknowledges it,
  so that an answer taken as a core reset asserts is issued again rather
  than returned.
* The first request in the first register-port cycle after a reset is
  carried out normally. Registers hold their reset values until written.
* After a core reset both readers are disabled (``CONFIG`` is 0). Position
  records begin once a reader is enabled and its timing loop has locked,
  which takes a few frames (see Known weaknesses).

Physical
--------

* Signals use met1 to met4. The block's supply pins (``VDD``, ``VSS``) are
  its met5 straps, 1.6 um wide, running east to west over the whole core.
  Each rail has a strap every 27.2 um, the two rails alternating, plus one
  pair over the edge of each SRAM row. The top joins them at both ends, on
  the west and east core edges, with its own straps.
* The static drop inside the block, with the top feeding both ends of
  every met5 strap and 6 mW in each SRAM, is 1.07% (17.1 mV) on VDD and 0.88% (14.1 mV) on VSS at the slow corner,
  against 3% per rail. The top's own grid adds to it, so the top has about
  1.9% on VDD and 2.1% on VSS of each rail left for its own drop to the block's edge.
* The block's met3 tracks lie at an offset of 0.17 um, on the met1 tracks,
  where the layer's default is 0.34 um; the pitch is unchanged. Top-level
  met3 that reaches the block's met3 pins uses the block's offset.
* One met4 track in five, evenly spread over the outline, is kept free of
  the block's shapes for the controller's own nets: 572 tracks, of which
  304 are open over the full die height. The other 268 are closed only over
  the six SRAMs, where the macros' own met4 lies; the abstract check's log
  lists each closed span.

Engineering changes and spare cells
-----------------------------------

Release 1.2's design is frozen, and the tree holds it as it was released.
Each later change is a folder of ``eco/`` with its RTL and test changes as
patches. The first two changes' layouts were scripts on the database of
the layout before them, and the third to sixth are laid out anew by the
frozen design's stages. Each layout has a sign-off configuration of its own, with the same
locked limits and the modes, macros, ports, crossings and supply sources
of ``signoff/common.toml``:

=========================  ====================================  ==========================================  =======
configuration              layout                                folder of the final DEF and GDS             release
=========================  ====================================  ==========================================  =======
``durian_ssc.toml``        frozen design (route-20)              ``build/flow/final``                        1.2
``durian_ssc_eco1.toml``   ``eco/01_record_spacing`` (patch-01)  ``build/flow/01_record_spacing``            1.3
``durian_ssc_eco2.toml``   ``eco/02_valid_pause`` (metal-01)     ``build/flow/02_valid_pause``               1.4
``durian_ssc_eco3.toml``   ``eco/03_crossings`` (route-21)       ``build/flow/03_crossings``                 1.5
``durian_ssc_eco4.toml``   ``eco/04_ack_and_lock`` (route-22)    ``build/flow/04_ack_and_lock``              1.6
``durian_ssc_eco5.toml``   ``eco/05_escape_and_reissue``         ``build/flow/05_escape_and_reissue``        1.7
                           (route-23)
``durian_ssc_eco6.toml``   ``eco/06_reissue_and_frame_checks``   ``build/flow/06_reissue_and_frame_checks``  1.8
                           (route-24)
=========================  ====================================  ==========================================  =======

The hand-off views are those of the last one, ``eco/06_reissue_and_frame_checks``.
The make targets of this tree build the frozen design and route-21 to
route-24, and the build, CI and ``make signoff`` take the frozen design
and route-24. The patch-01 and metal-01 targets below are those of commit
663d232, where their scripts run.

* ``make final`` builds the frozen design by the stages that built release
  1.2, and ``make start-check`` checks that its DEF has release 1.2's
  SHA-256.
* ``make eco1-sources`` to ``make eco6-sources`` copy the sources to
  ``build/eco/FOLDER`` and apply the patches of that change and of every
  change before it. The copy's cases are generated again by its own
  generator, and its ``design.json`` names the copy's files.
* ``make eco1-final`` synthesizes the first change's copy and patches it
  into the frozen design's database (``flow/patch.tcl``). It copies the
  fan-in cones of the four changed registers from the new netlist. A cone
  stops at a register, a port, a macro pin, or a net of the start whose
  logic is proved equal to the cone's net there (random signatures, then an
  SMT proof). The start gates that then drive nothing are removed. The new
  cells take free sites near the logic they connect, with the padding rule,
  where held wires leave their pins and internal metal clear. Only the new
  nets and the nets whose pins changed are routed again, with the trunk
  held as in the routing stage and every other net held in place. It took
  383 s on 15 cores, and ``make eco1-check`` checks that the DEF is
  release 1.3's.
* ``make eco2-final`` runs the second change's edit,
  ``eco/02_valid_pause/metal.tcl``, on the first change's database with
  the metal-only stage (``flow/metal_eco.tcl``), and merges the GDS.
* ``make check-wires`` and ``make check-wires-eco2`` compare each change's
  routed wires with those of the layout before it, net by net.
* ``make eco3-final`` synthesizes the third change's copy and runs every
  stage of the frozen design's flow on it in ``build/flow/03_crossings``.
  Its run-time SRAM views hold the address and mask pins to 0.5 ns, and
  its routing splits wires too long for their diodes
  (``runs/route-21.rst``). Its layout has no spare cells.
* ``make eco4-final`` does the same for the fourth change in
  ``build/flow/04_ack_and_lock`` (``runs/route-22.rst``), ``make
  eco5-final`` for the fifth in ``build/flow/05_escape_and_reissue``
  (``runs/route-23.rst``), and ``make eco6-final`` for the sixth in
  ``build/flow/06_reissue_and_frame_checks`` (``runs/route-24.rst``). Its
  trunk mending also routes again, first, the trunk nets whose met3 covers
  a missed pin's stack. None of these layouts has spare cells.

The spare cells of patch-01 and metal-01 stand in groups of seven on free
sites spread over the logic area: a tie cell (``conb_1``), ``nand2_2``,
``nor2_2``, ``inv_4``, ``buf_4``, ``mux2_2`` and a scan flop ``sdfrtp_1``.
Every input of a group, the flop's clock and reset included, is tied low by
the group's tie cell on net ``spare_N_low``, and every output is open. The
cells are named ``spare_N_ROLE``, fixed, and marked don't-touch in the
database. The 72 groups lie between x 498 and 2,021 um and y 280 and 1,580
um, and the DEF gives each cell's place. ``flow/spare_reach.py`` lists the
groups within a radius of named logic. The second change needed none of
them, because the logic it needed was already in the layout, and all 72
groups are free.

The edit file of a metal-only change is Tcl and calls these procedures of
the stage:

=============================  ===============================================
procedure                      effect
=============================  ===============================================
``take_spare TYPE NEAR``       the nearest free spare of the type (``nand``,
                               ``nor``, ``inv``, ``buf``, ``mux``, ``flop``) to
                               a cell or a point in um, its inputs taken off
                               the tie net; returns the cell's name
``new_net NAME``               a new net
``connect CELL PIN NET``       an open pin onto a net
``move_load CELL PIN NET``     a load pin from its net onto another
``hook_flop CELL CLOCK ROOT``  a taken spare flop's ``CLK`` onto the nearest
                               ungated leaf clock net of the clock, and
                               ``RESET_B`` onto the nearest net of the reset
                               tree from ``ROOT`` that resets registers of
                               that clock
=============================  ===============================================

A spare is free while every input is on its tie net and every output is
open, so the database itself tells which spares a change has used. A spare
flop keeps ``SCD`` and ``SCE`` on the tie net, so it stays off the scan
chains and captures ``D`` in shift as well. For the core reset, ``ROOT`` is
the output of the core synchronizer's test-mode multiplexer (net
``_009328_`` in patch-01).

Only the touched nets are routed again: the new nets, the nets whose pins
changed and the tie nets of the used spares. The trunk and every other net
are held as in the patch stage. The stage stops with an error, and writes
its database as ``*_failed.odb``, when

* a cell differs from the input in name, master, place or status, fill,
  ties and diodes included (compared after the edit and after routing),
* an input of a used spare is left open, a touched net has more than one
  driver, or a net's pins changed outside the procedures above,
* a routed net does not reach every pin, the router's check finds a
  violation, or the antenna check finds a net.

Otherwise it writes the database, its DEF, netlist and SPEF (the flow's
extraction rules), setup and hold reports at both corners, and a listing
``*_nets.txt`` of the used spares, moved pins and routed nets. Note that the
leaf clock net of a new spare flop is routed again whole, so the clock
arrival of its other registers moves. In a trial on patch-01, a spare flop
on a leaf of 16 registers 65 um away made them 18 to 19 ps later at the
slow corner.

Test
----

The block has 10 scan chains: 8 on ``clk_core``, one on ``clk_adc`` and one
on ``clk_reg``. Shift runs every clock at 50 ns with ``scan_en`` and
``test_mode`` high.

* ``test_mode`` bypasses the reset synchronizers and holds every SRAM chip
  select inactive, so scan does not reach the SRAMs and does not test them.
* Firmware can check the SRAMs through the register port instead. Every
  frame buffer and record history is readable at its window
  (``doc/interface.rst``, register port). With a known servo pattern on the
  readers, the words read back can be compared with the expected equalized
  samples and records, which covers the words that the pattern writes.
* Port 1 of every SRAM is tied off, with its clock held high so that its
  word-line and sense enables stay off.

Known weaknesses
----------------

These affect the servo controller, and the README lists them among its open
items.

* The timing loop acquires from a speed error of up to about 0.1% at the
  reset loop gains within 8 frames, and from 0.15% and 0.2% within 20
  frames in 91 and 95 of 96 starts and within 40 frames in all of them.
  From 0.5% it acquires within 40 frames in 7 of 96 starts. These figures
  are at step 2.0, on the specification's PR4 dibit (256 LSB, 2 LSB rms
  noise) with a DC offset within 40 LSB and a lateral offset within 20 grid
  samples swinging by up to 15, 48 readers at random tape positions for
  each sign of the error (run model-04), on the reference model, which
  gives the design's records in every bench case.
* A larger speed step or ramp is not followed. Frames are then marked
  invalid by the spacing check and the lock falls, but the loop does not
  acquire again by itself. A disable and re-enable does not help, because
  it only stops the datapath clock and the loops keep their state, nor do
  loop gains raised up to 16-fold. The controller must write ``STEP`` for
  the new nominal speed. After a 3% step, that write gave 25 to 33 valid
  frames of 28 to 33, with at most four invalid, in 120 runs of three
  readers with the write 12 to 16 frames after the step (run model-04).
* A loop phase correction between bursts enters the position, up to 34 of
  65,536 for half a grid sample.
* A single slipped grid sample that the rounding of the stripe indices
  hides still goes out valid, with a velocity up to about 11 off.
* The record of a valid frame leaves once the next frame's first stripe has
  confirmed the frame's spacing, about 76 grid samples after the frame ends.
* At ``STEP`` exactly 1.0 the loop cannot move the grid earlier, because
  the NCO phase is clamped at 0, so a reader whose nearest usual point lies
  earlier does not acquire (1 of 20 start phases on the Lorentzian
  dibit, run model-03; from 1.01 every phase acquires).
* At a raised level (``GAIN`` 40 to 140 with ``EQ_LEVEL`` at the level that
  reaches the loop, ``SLICE_THR`` and ``LOCK_THR`` at reset) with slow
  lateral motion, readers still lose frames after acquiring: 13 of 48
  readers lost 52 of 1,897 frames in 40 frames each. The losses come from
  lock drops, since ``LOCK_THR`` at reset is small against errors that grow
  with the level, and from slips while the lateral fraction crosses 0.5
  (run model-04).
* A reader that the frame watchdog recovers gives its first frame record
  one or two frames later than a reader that acquires by itself (37 to 39
  records in 40 frames, against 38 to 41), and its frames keep a position
  error of 52 of 65,536 rms (65 at worst), against 41 (72) at the same
  lateral offsets without a shift (run model-04).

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
