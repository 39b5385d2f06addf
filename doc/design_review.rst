Design review
=============

The plan was reviewed once before design work, by reviewers who had no part
in it and worked only from the statement of work and the plan. Each finding
below came with a failing case, and the plan was fixed before any RTL was
written. The last column names the bench run or flow step that covers it.
Bench runs are selected with ``+test=NAME`` on ``tb/durian_ssc_tb.sv``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A registered ``pos_ready`` lets the output register offer a record
       twice when ready stays high, or lose it when ready falls.
     - serious
     - ``pos_ready`` drives the output register's load enable and the queue
       pop through one gate level (6.55 ns available). Outputs still leave
       flip-flops.
     - bench run ``link`` (ready toggled every cycle, then random, with
       stalls that fill and overflow the queues; every record once and in
       order); placed timing of the ``pos_ready`` path (not yet judged with
       a clock tree)
   * - R2
     - A whole-channel clock gate stops the logic that answers a register
       read of a disabled reader, so ``reg_ack`` never rises, and the
       stopped FIFO read side is overrun.
     - serious
     - The disable gates only ``input_conditioner`` to ``burst_timing``. The
       FIFO read side, frame buffer, history and channel registers stay on
       the ungated clock. A disabled reader's FIFO drops samples, is flushed
       on enable, and the gap is recorded.
     - bench run ``disable``
   * - R3
     - A core reset during a register access clears the core side of the
       bridge, which runs the access again and answers the next request
       with the old data.
     - serious
     - The core side of ``reg_bridge`` is reset only by ``rst_reg_n``.
       ``rst_core_n`` holds the access off until it ends, so every request
       is acknowledged exactly once.
     - bench run ``core_reset`` (reset before the request is seen, with the
       acknowledge high, while it falls, and in 5 ns steps through a history
       read; an access in the first cycle after)
   * - R4
     - An ADC reset between bursts, or a loss of lock partway through a
       frame, leaves a damaged frame marked valid, and its PPM bit enters the
       LPOS word.
     - serious
     - A frame with any sample gap or loss of lock is invalid, is not
       reread, and aborts the LPOS word in progress.
     - bench run ``adc_reset`` (ADC reset mid-frame) and ``lpos`` (a phase
       jump mid-frame invalidates the frame and aborts the LPOS word)
   * - R5
     - During a freeze, later frames are reread from buffers that still hold
       the frozen frame and are reported as refined.
     - serious
     - Each frame buffer carries the sequence number of the frame it holds.
       A reread needs a matching tag, and every record made while frozen is
       unrefined.
     - bench run ``freeze`` (calibration read of a frozen buffer against the
       model, unrefined flags)
   * - R6
     - Clock names in the limits did not match the SDC clock names, so an
       entry matched nothing.
     - serious
     - The limits name ``clk_core``, ``clk_adc`` and ``clk_reg``, which are
       both the port and the SDC clock names.
     - ``signoff run --early`` in CI, and the sdc check of the whole runs
   * - R7
     - SRAM pins on a horizontal edge are reached by met4 stubs that fall on
       reserved met4 tracks.
     - serious
     - Every SRAM is turned a quarter so that its pins form one column on a
       vertical edge, placed in a gap between reserved tracks.
     - pin-access trial of one turned SRAM (``flow/pin_access_trial.tcl``),
       then the rule report on every routed run (0 shapes on the 572
       reserved tracks of route-09)
   * - R8
     - Sinks far from the north-east clock entry and a single large gated
       branch overrun the 3.5 ns insertion cap.
     - serious
     - History SRAMs at the east end of the rows, frame-buffer registers at
       the access channel mouths, no flop behind two gates, the channel
       enable folded into bank gates.
     - ``flow/clock_report.tcl`` on every routed run, at the slow corner with
       derates: 3.31 ns insertion and 0.31 ns skew on route-09
   * - R9
     - IR drop judged at the typical corner understates the drop at the slow
       corner by about 1.27 times for the SRAMs.
     - serious
     - Power and drop are judged at ``ss_100C_1v60``, 3% per rail, with 6 mW
       per SRAM.
     - sign-off ``ir`` check at ``ss_100C_1v60``: 1.25% on the worst rail
       (signoff-04)
   * - R10
     - An ADC reset cleared core-side FIFO flops asynchronously while the
       conditioner and loop kept running, so a mixed word could enter the
       loop.
     - minor
     - A reset acts in another domain only as a level through a
       synchronizer, applied synchronously there.
     - bench run ``adc_reset`` (four ADC resets at random phases of both
       clocks, each in a short pause of valid samples so that every record is
       compared exactly; at least one invalid frame per reset) and the same
       test on the ``adc_boundary`` case (R16). No reset yet falls on a sample
       in flight
   * - R11
     - A 3:2 core with a 10 um margin is not a 3:2 die, and the taps were
       left out of the starting utilization.
     - minor
     - The die is 3:2, and the starting utilization counts cells, taps and
       macros over the core.
     - floorplan check in CI (``make check-floorplan``)

Second review
-------------

The plan was reviewed again after RTL freeze, from the statement of work and
the plan alone. Five more cases held for the plan. Each was first run on the
frozen design as a directed test, and the design was changed only where
that test failed. The directed runs are in ``tests/directed`` (``make
directed``), and the bench runs are selected as above.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R12
     - The grid is spatial, so a frame stays 960 grid samples whatever the
       tape speed. A velocity counted on the grid would not fall when the
       tape slows (at step 2.2 it should fall by 9%), and a loop correction
       between bursts moves the grid under the position intervals.
     - serious
     - The frame period is taken from the grid samples' time stamps, which
       count input samples, and the velocity is the frame's grid samples over
       that period. Position stays a ratio of grid intervals, which a speed
       change inside a frame does not disturb. The loop correction between
       bursts remains in the position (34 of 65,536 for half a sample) and
       is listed as open.
     - bench case ``speed_change`` (run ``regmap``): readers ramp from step
       2.0 to 2.1 and 1.92, and the velocity follows the step ratio within
       0.5%. The frozen design passed it
   * - R13
     - A disable stops the datapath clock with a strobe high. An ungated
       unit that takes it every cycle repeats a sample or a record, and a
       strobe into the stopped units (close report, buffer reuse) is lost,
       so a frame's record goes missing or a reread buffer that was reused
       is not seen as late.
     - serious
     - Strobes out of the gated units are taken only after a gated edge or on
       a rising edge. The close report and the buffer-reuse strobe are held
       until the gated clock runs. A reread word lost to the disable is asked
       for again.
     - directed run ``disable_inflight`` (disables aimed at each strobe)
   * - R14
     - A core reset while a frame-buffer read waits behind a frame write
       clears the read, and the bridge, which the core reset does not reach,
       waits for an answer that never comes.
     - serious
     - The bridge sees the core reset through a synchronizer while its access
       is pending, drops the access and issues it again after the reset, so
       the request is acknowledged once.
     - directed run ``core_reset_frame_read`` (reset stepped through the
       read during traffic). The frozen design passed it
   * - R15
     - A register-port reset clears the address and data of a write that the
       core is carrying out, so a wrong register may be written.
     - serious
     - The core side of the bridge is reset with the assertion, so no access
       is issued after it. The direction, address and write-data registers
       on both sides have no reset, so an access that the core has taken is
       carried out as requested.
     - directed run ``reg_reset_write`` (reset stepped in 0.5 ns through
       channel and shared register writes, with an assertion that the access
       registers hold while the core carries out an access)
   * - R16
     - A flush level marks the frame that burst timing is finishing as
       invalid, while the gap lies in the next frame, which is then reported
       valid with a wrong position.
     - serious
     - The gap flag rides on the first sample after the gap, and the frame
       that holds it is invalid. A flagged first sample of a frame also
       invalidates the frame before, whose period it ends. A gap just before
       a frame start places that start later on the tape, and the velocity,
       which counts the frame's grid samples, stays exact.
     - bench case ``adc_boundary`` (run ``adc_reset +seed=2``): ADC resets
       whose first flagged sample is one before, at and one after a frame
       start. The frozen design failed the reset at the frame start


Review of the changes
---------------------

The changes made after freeze, the clock tree that replaced the plan's
repeater trunk, and the tie-off of SRAM port 1 were reviewed in the same way,
from the statement of work, the specification and the interface. Every case
below was shown on the design as it then stood, by a model run, a bench run,
a circuit simulation or a layout report.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R17
     - Port 1 of an SRAM loads its select register from ``csb1`` only on a
       ``clk1`` edge. With ``clk1`` tied low the register keeps its power-up
       state, and the port's word-line and sense enables follow it (1.8 V at
       tt when the register powers up selected).
     - serious
     - ``clk1`` is tied high. The port gates both enables with the inverted
       clock, so they stay off whatever the register holds.
     - ``make sram-port1``: the port-1 control of both macros from the kit's
       netlist at tt, ss and ff, with the register in either state, and the
       same check failing with ``clk1`` low
   * - R18
     - With port 1 tied, the history SRAMs' far-edge port-1 pins gave four
       met3 shorts in the router, because the macros stood flush with the
       core edge and no row lay beside those pins.
     - serious
     - The SRAM rows stand 26.32 um from the north and south core edges and
       frame SRAM 0 26.2 um from the west edge, each pin group gets its own
       tie cell, and the macro columns are shifted so that the via landings
       clear the reserved tracks.
     - router DRC (0), ``make check-ties`` (64 pins reached), floorplan check
   * - R19
     - The clock tree's own structure gives trunk nets that the router joins
       on met1 and met2: delay cells abutted to their stage and a leaf
       buffer behind every gate copy.
     - serious
     - Each gate copy drives its registers, delay buffers stand 40 um or more
       from their stage and are no smaller than ``clkbuf_4``. The rule is
       still not met, see ``signoff/pending``.
     - ``make rule-report-route``
   * - R20
     - The routing stage read the constraints with ideal clocks, so repair
       after global routing did not see the tree's skew (hold at ff +0.174 ns
       as the flow reported it, +0.078 ns with propagated clocks).
     - minor
     - The routing stage reads the constraints with the clocks propagated.
     - timing lines of the routing log, sign-off slack check
   * - R21
     - At the reset taps and the loop's usual point at step 1.25 (bench case
       ``workload``), every stripe equalizes to two nonzero decisions in a
       row, so the hold for such pairs stops adaptation altogether (0 tap
       updates in 19,193 grid samples of reader 0).
     - serious
     - Open. The bench's Lorentzian dibit is two transitions one grid
       sample apart, so at its usual point a stripe gives two opposite
       samples of about equal size. The fourth change's half-sample rule
       (R46) moved the loop half a sample from there, where the reset taps
       adapt. The fifth change's rule (R48) needs the flat pair of a
       stripe sampled half a sample off and leaves that point alone, as
       release 1.5 did. ``adapt_disable`` and ``disable_sweep`` therefore
       write the ``1 + D`` start set again.
     - bench runs ``workload`` and ``adapt_disable`` (start taps written,
       16 disables in traffic, taps within 320 of the model's)
   * - R22
     - The frame-length window of 958 to 962 grid samples still passed
       slipped or jumped frames with a wrong position or velocity (a phase
       jump of 2.5 samples between bursts A and B gave a frame of 958
       samples and a position 165 low), because the length also moves with
       the D burst's lateral offset.
     - serious
     - A frame is invalid unless the spacing from its first stripe to the
       next frame's first stripe, which the lateral offset does not move, is
       959 to 961 grid samples. A single slipped sample within the rounding
       still passes and is stated as a limit.
     - bench case ``speed_slip`` (valid frames held to the pattern's true
       position and velocity), model tests
   * - R23
     - Lateral motion of 40 grid samples, which the documents allow, moved
       the frame length by up to 3.2 samples a frame, so 24 of 46 good frames
       were marked invalid and the lock was cleared six times.
     - serious
     - The spacing check above decides validity, and the length window for
       the lock clear is widened to 955 to 965.
     - model test with a lateral offset of 40 samples
   * - R24
     - After a lock clear the lock bit read 1 for about 80% of the time while
       every frame was invalid, because the lock score recovers within a
       frame.
     - serious
     - After a lock clear, the lock bit reads 0 until two frames in a row
       close inside the length window without a gap.
     - model test of the lock bit, bench comparison of ``STATUS`` and
       ``CH_STATUS``

Three cases were raised but not shown, and stay open:

* The interface does not say whether a pause of ``adc*_valid`` means lost
  time. A pause of three ADC cycles between bursts A and B sets no gap flag
  and gave valid frames about 100 off in position in the model.
* SRAM hold at the fast corner rests on the macros' typical view.
* The lock clear held across a disable is exercised by no test.

Review of release 1.1
---------------------

The synthesis naming for the sign-off register match, the trunk routing and
the ECO stage were reviewed from the statement of work and the
specification, on the build of commit fc5fcc2 (before the tree was balanced
on extraction-rule estimates and mirrored). Every case was shown on that
build by a sign-off check, a layout query or a synthesis.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R25
     - The routed tree missed the specification's clock limits by
       sign-off's figures (skew 0.636 ns, latest arrival 3.502 ns), while
       the project's clock report, extracting with the flow's lighter
       rules, passed them (0.576, 3.411 ns).
     - serious
     - The tree is balanced on estimates that follow the extraction rules
       and its stages are mirrored toward their loads (sign-off skew 0.520
       ns on route-15), and the clock report extracts with the kit's
       slow-corner rules. The latest arrival then read 3.597 ns; with the
       tree's delays aimed 0.12 ns below its latest arrival it reads 3.482
       ns, skew 0.546 ns (route-16).
     - ``make clock-report-route``, sign-off clocks check
   * - R26
     - The rule report judges each met1 and met2 piece of a trunk net on its
       own, so a 2.18 um met2 run stored as three pieces under 1.5 um, which
       joins a tap's output to a delay buffer's input, counts as pin access.
     - moderate
     - Fixed in release 1.2. The report joins a trunk net's met1 and met2
       shapes into runs and judges each run whole (specification, Clock
       tree). Counted again, route-16 had 34 segments off met3/met4 in 14
       runs, not 16 (``runs/route-17.rst``).
     - ``make rule-report-bad``, split case
   * - R27
     - The ECO stage has no sign-off configuration or frozen table of its
       own, and a diode that the router put in during an ECO round has no
       partners.
     - minor
     - Fixed in release 1.2 for the diodes. The ECO stage and the routing
       stage give every lone diode its partners, and a round that still has
       one is not kept. The ECO stage stays a stage of the flow, rebuilt by
       make with the rest, not an ECO on a frozen design, so it has no
       configuration of its own.
     - ``diodes without partners`` in the stage logs, sign-off antenna check
   * - R28
     - The documents and ``signoff/pending`` still gave route-14's figures
       and the rtl check's row.
     - minor
     - Updated (``runs/route-15.rst``, ``runs/signoff-06.rst``).
     - this record
   * - R29
     - Under the array naming 136 registers that drive an output port take
       the port's name, which the synthesis commit and notes did not say.
     - minor
     - Said in ``tools/synth.tcl`` and ``tools/README.rst``; cell and
       register counts are the same under both namings.
     - ``make equiv-synth``, sign-off rtl check
   * - R30
     - ``make pin-trial`` built its own floorplan on the default tracks, not
       on the floorplan's met3 tracks.
     - minor
     - The trial sets the floorplan's tracks (gap 0 violations, reserved
       track 64, as before).
     - ``make pin-trial``

The review also found the final database free of router, antenna and
wiring faults, the ECO's reading of every miss line, the rejection of a
round with router violations, the padding and reserved-track counts at 0 in
every round, and the stamps of the new stages complete. It did not run the
whole sign-off, the power, IR, gate-level or mutant checks.

Review of release 1.2
---------------------

The whole count of the rule report, the placement of the tree stages, the
routing order and the ECO stage were reviewed from the statement of work and
the specification, on copies of route-17's databases (commit dc94d5a). Every
case was shown by a query or an edit of a copy and a run of the project's
scripts.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R31
     - The ECO stage kept its round 0, the routed design, without judging
       it, and the routing stage never failed on its own checks. A routed
       design with an extra lone diode became ``eco.odb``.
     - major
     - The routing stage gives lone diodes their partners and counts them.
       Round 0 is judged by the routing stage's log like every other round
       (router and antenna violations, lone diodes, every trunk net routed),
       and the ECO stage fails when no round qualifies.
     - ``flow/eco_rounds.sh``, seen failing on a log with a lone diode
   * - R32
     - A trunk net counted as reaching its pins when any of its wires
       crossed a pin's box, so after a diode was placed under a ``clk_reg``
       met4 wire the net was held unrouted and left open.
     - major
     - A pin counts as reached only by a shape on the pin's own layer, so
       such a net is routed with the other nets.
     - router violations of the routing stage and the ECO rounds
   * - R33
     - The ECO stage's detailed routes did not hold the trunk, so rerouted
       nets came back to twice the minimum spacing along 271 trunk nets
       (2,287 shapes within 1.2 um), the coupling that the held spacing
       avoids.
     - major
     - Every detailed route of an ECO round holds the trunk nets that it
       does not route again, and each round starts from the best round so
       far.
     - ``make clock-report-route`` on the ECO stage's database
   * - R34
     - The ECO stage kept a round in which a trunk net had lost its wire,
       because it read only the two trunk counts.
     - minor
     - A round is clean only when the rule report has every trunk net
       routed.
     - ``flow/eco_rounds.sh``
   * - R35
     - A 1 um met2 wire over a trunk pin, with a via up to met3 at each end
       and none down to the pin, passed as pin access.
     - minor
     - A pin-access run must reach its pin by a shape on the pin's own
       layer and hold exactly one via to met3 (specification, Clock tree).
     - ``make rule-report-bad``, bridge case
   * - R36
     - The trunk's own via pads on met3 and met4 were never held to the
       double spacing: a via3 0.35 um from a strap passed, and the held
       trunk wires were grown without their pads.
     - minor
     - Every trunk via pad on met3 or met4 is a segment of the spacing
       count, and held pads are grown like the wires.
     - ``make rule-report-bad``, pad case
   * - R37
     - The specification, this table and the README still described
       route-16's trunk and listed R26 and R27 as not fixed.
     - minor
     - Updated.
     - this record

The review also found the rule report's trunk walk and the routing stage's
trunk nets to be the same 516 nets, the split case failing as it must, every
trunk pin reached on its own layer and no pin-access run with two vias to
met3 in route-17, the tree stages unmoved and fixed from the tree stage to
the final database, every diode partnered, and no other net within 1.2 um
of a trunk wire in the routed design before the ECO stage. It did not rerun
the flow or the sign-off.

A probe of the bench found a fault that no review row covers: when a frame
shorter than the record job follows a frame, the earlier frame's record is
judged by the next frame's first-stripe spacing, and a replayed burst with
a dropout makes the design report as valid a frame that the model calls
invalid. It is fixed in release 1.3 (commit 32ee1b3, bench run
``short_frames``).

Review of release 1.3
---------------------

The record spacing fix of ``burst_timing`` (commit 32ee1b3) was reviewed
from the statement of work and the specification, for the cases around it:
a short frame after a valid frame and after an invalid one, two and three
short frames in a row, an ADC reset just before, at and inside the short
frame, disables of the channel at eleven points while the spacing is held
and after it, core resets near the short frame, a step sweep that moves
the short frame's boundary through the record job, the frame after the
short frames, the lock score and the counters that read frame validity,
and LPOS collection. Each case was run on the bench with its own case
file. No fault of the fix was shown. One older fault of the model was.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R38
     - The model timed out a waiting record only when the samples stopped
       for good. A valid gap of five frames after a frame's close report
       kept the record waiting 19,200 core cycles, which the design, as
       the specification says, reports invalid, and the model reported it
       valid (reader 0 record 2). The fault predates the fix.
     - minor
     - The model counts core cycles while the channel is enabled and the
       record waits, and makes the record invalid past the limit, with the
       record job's length allowed for (``tests/cases/README.rst``,
       ``spacing_wait``).
     - unit test ``test_record_times_out_after_waiting_while_enabled``,
       extra bench run ``spacing_wait``

The review did not run gate-level simulation, a short frame whose boundary
falls in the LPOS record state (read in the RTL only), register-port stalls
that lengthen the reread, ADC resets that hold the core clock near a short
frame, or disables outside a valid gap. The interface notes' sentence on
frames before an ADC reset was made exact, since it could be read as such a
frame staying valid.

Review of release 1.4
---------------------

The three cases that the review of the changes raised but did not show were
worked on release 1.3's RTL (commit 52a83e4) and on the sign-off timing
views of patch-01. Each was shown by a directed run or a timing report, and
each check was seen to fail on a broken input: the pause run on release
1.3 itself, the lock run on two altered copies of ``frame_buffer`` and the
hold report under a forced early derate.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R39
     - The ADC samples at every ``clk_adc`` edge, so a pause of
       ``adcN_valid`` is lost tape, but ``sample_fifo`` flags a gap only
       for a sample that it drops. At step 2.0, pauses of one to three ADC
       cycles inside a frame set no gap flag, and 9 of the 12 frames that
       held one went out valid with the position 31 to 101 of 65,536 off
       the tape (three cycles between bursts A and B: 96 to 100, between B
       and C: 101, inside burst A: 52, one cycle: 31 to 39), 5 of them
       beyond the bench's 64. The other three fell to 958 samples and were
       invalid. The velocity stays within 1, since the length and the
       period lose the same samples. A pause between frames made the frame
       before it invalid by its spacing. The design gives the model's
       records exactly.
     - serious
     - Fixed in release 1.4 by the engineering change ``02_valid_pause``
       (``runs/directed-valid-pause.rst``). The write side sets ``write_gap`` at every edge without
       an accepted sample (``write_gap <= ~write_accept``, the ``wr_valid``
       term dropped), so the frame that holds a pause is invalid as after an
       ADC reset. On a copy of the RTL the run passes, with every valid
       frame within 4 of the tape. Synthesis of ``sample_fifo`` gives 311
       cells against 313 and no new flop. The interface notes must say that
       ``adcN_valid`` low at a ``clk_adc`` edge is a lost sample, and the
       case generator must flag the sample after a pause, which changes
       the expected records of the cases with valid pauses.
     - directed run ``adc_valid_pause`` (case ``valid_pause``, ``make
       directed-fault``), which fails on release 1.3, and is one of the
       directed runs of the change's layout
   * - R40
     - The hold checks at the SRAM inputs at the fast corner rest on the
       macros' typical view, whose hold requirement is -0.056 ns on every
       pin. On patch-01 at ``ff_n40C_1v95`` (func mode, sign-off
       parasitics) the worst slack is +0.213 ns (``addr0[0]`` of reader
       0's history SRAM, sign-off's own path and figure), +0.234 ns on
       ``din0``, +0.243 ns on ``csb0`` and +0.292 ns on ``web0``.
       ``wmask0`` and the port-1 pins carry constants and have no check.
     - minor
     - No fault. A requirement up to +0.157 ns still passes. With the
       macros' early delays and hold requirements derated by 0.90, 0.80
       and 0.70 the worst slack into the SRAMs is 0.208, 0.202 and 0.197
       ns, and out of them 6.4 ns. The figures stay estimates until the
       macros have a fast view.
     - ``make sram-hold`` (``flow/sram_hold.tcl``), which fails with
       ``HOLD_FORCE_DERATE=0.5`` (-0.215 ns)
   * - R41
     - A lock clear held across a disable was run by no test.
     - minor
     - No fault. Five clears per reader, each by three short frames in a
       row, met a disable in the cycle of the clear (score 63 before, 0 at
       the first datapath edge after the re-enable), a ``CONFIG`` disable
       in the first frame after the clear or after the first frame that
       passed, or a forced disable of 2 to 8 core cycles that leaves the
       frame with the gap inside the length window (956 to 958 samples).
       The lock bit equalled the loop's lock masked by the relock wait in
       every cycle, and ``STATUS`` and ``CH_STATUS`` read 0 while disabled
       and 1 after the relock.
     - directed run ``lock_clear_disable`` (case ``lock_clear``, in ``make
       directed``), which fails without the held clear and when a frame
       with a gap counts toward the relock

In 4 of the 10 disables the frame after the one that holds the gap spanned
234 to 695 samples without a gap, because a disable that cuts a burst of
five to four stripes marks a false boundary after the burst of four before
it. That frame is invalid by its length and counts as one slipped frame,
and the frame after it starts the count again.

The valid-pause change (``eco/02_valid_pause``) was then reviewed against
the statement of work, the interface notes, the specification and the RTL,
on the change's own source copy and on release 1.3's (``make eco1-sources
eco2-sources``). We ran the bench of the change (``signoff run
signoff/durian_ssc_eco2.toml --only design,bench``, 17 of 17 runs passed),
``make directed LAYOUT=02_valid_pause`` (six of six passed), ``make
directed-fault`` (fails on release 1.3 as it must, five frames off the tape
by 70 to 101) and ``make xcheck LAYOUT=02_valid_pause`` (four of four). Five
new cases were made from the scenarios of ``workload``, ``disable``,
``adc_reset`` and ``core_reset``, generated by each copy's own generator
and run on each copy's RTL, on temporary copies in the build folder. Two
more copies of the change's RTL gave channel 0 or channel 1 the old gap rule
of release 1.3, and a third took release 1.3's ``sample_fifo`` whole.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R42
     - The change makes ``adcN_valid`` low at a ``clk_adc`` edge a lost
       sample, but the interface notes (section ADC input) and the
       specification (``sample_fifo``) still name only the drops (disable,
       full FIFO, ``rst_core_n``, ``rst_adc_n``) as sources of a gap, and
       neither says what a valid that is low at every other edge gives. In
       a case with reader 0's valid low at every other edge for 8,000 ADC
       cycles (step 1.2506, about 6.7 frames), the span gave one invalid
       frame record (frame 5) and no valid one, where release 1.3 gave two
       invalid ones. Model and RTL agree on both copies.
     - moderate
     - The interface notes must say that a ``clk_adc`` edge with
       ``adcN_valid`` low is a lost sample, whose next stored sample is
       flagged as a gap, so the frame that holds it is invalid. The ADC
       must assert ``adcN_valid`` at every edge, and a lower sample rate
       by valid is not supported (the channel loses the frames of that
       span). The specification's ``sample_fifo`` paragraph needs the same
       sentence.
     - bench run ``+test=stress +case=pause_toggle`` on both copies (passes,
       records differ between them in reader 0 only)
   * - R43
     - A layout that mends one channel only passes every bench run. With
       channel 1 on the old rule, ``spacing_wait`` passes, since its
       reader 1 pause lies in a disable and its expected records for
       reader 1 did not change. Only the directed run ``adc_valid_pause``
       fails (10 errors, reader 1 record 4 ``62004000835c2000`` where the
       model gives ``7800400000000000``), and the directed runs take the
       RTL only, while the netlist simulations run the bench. With release
       1.3's ``sample_fifo`` whole, 14 of the 15 bench runs pass and only
       ``spacing_wait`` fails (reader 0 records 3, 5 and 6). Channel 0 on
       the old rule also fails ``spacing_wait``. The sign-off proofs of the
       final netlist against the synthesis and the RTL would catch either
       slip, but were not run, because no metal database was built.
     - moderate
     - Add the bench run ``+test=stress +case=valid_pause`` to the change's
       bench runs, so that it also runs on the netlists. It compares every
       record of both readers with the model, and it failed with 8 errors
       with channel 0 or channel 1 on the old rule and passed on the
       change.
     - bench run ``+test=stress +case=valid_pause`` on the three altered
       copies and on the change
   * - R44
     - The metal edit moves each ``write_gap`` flop's data pin onto a net
       said to equal ``~write_accept``.
     - minor
     - No fault. On release 1.3's layout netlist ``_013392_`` and
       ``_009864_`` each equal ``~write_accept`` of their own channel over
       all 4096 values of the 11 register inputs of the cone and
       ``write_gap``, and the old data pin equals ``~write_accept &
       (wr_valid | write_gap)``, which is release 1.3's rule. The chosen
       net is already the old ``o21a_1``'s ``B1`` input. Both flops are
       ``sdfstp_1`` (set to 1 at reset, as in the RTL), clocked from
       ``clk_adc`` through four clock buffers and set from the ADC reset
       synchronizer's net, which they share with ``write_gray[0]`` of
       their channel.
     - ``flow/gap_cone_check.py``, which fails when channel 1 is given
       channel 0's net (leaves outside the channel) and when the old data
       net is given (1024 of 4096 values differ)
   * - R45
     - Pauses at the edges of the pipeline and in normal operation.
     - minor
     - No fault. With valid high at every edge the generated records of
       both copies are equal byte for byte in every case but
       ``spacing_wait`` (reader 0, frames 3 and 5 now invalid, each holding
       the sample after a long pause) and ``valid_pause``. The new cases
       hold pauses at the first 40 edges after ``rst_adc_n``, 400 cycles
       long, in one reader only, right after an enable and after an
       in-step disable, and right after an ADC reset and a core reset.
       Their records are equal on both copies, since each pause lands in
       a frame that is already invalid, and the RTL gives the model's
       records on each copy. Pauses on the edge of an ADC reset, of a
       disable and during ``rst_core_n`` are in the existing cases
       ``adc_reset``, ``disable`` and ``core_reset``, whose records did not
       change.
     - bench runs ``pause_edges`` and ``pause_toggle`` (``+test=stress``),
       ``pause_enable`` (``disable``), ``pause_adc_reset`` (``adc_reset``),
       ``pause_core_reset`` (``core_reset``) on both copies
   * - R46
     - At step 2.0 with every register at reset, on the specification's
       PR4 dibit, a reader whose stripes fall 0.48 to 0.50 grid samples
       from its first grid samples locks half a grid sample off (grid
       samples +128, +128, -128, -128 per stripe, error 0) and reports no
       valid frame.
     - serious
     - Two opposite decisions in a row within a factor of two take an
       error that moves the smaller sample onto the crossing, and such an
       error holds the equalizer for 255 samples (specification, Timing
       loop and Equalizer). The acquisition range from a speed error
       narrows at 0.15% and 0.2% (``runs/model-02.rst``). Narrowed to
       runs of half-sample crossings by R48.
     - bench case ``half_sample`` with ``+acquire_within=20`` (fails on
       release 1.5), model test ``test_reader_half_a_sample_off_acquires``
   * - R47
     - A ``rst_reg_n`` pulse shorter than one ``clk_reg`` period, while an
       answer is on its way back, releases ``reg_ack``'s reset one edge
       before ``reg_clear_n`` clears the bridge. The pending answer sets
       ``reg_ack``, and nothing lowers it again.
     - serious
     - ``reg_ack`` is held low and ``reg_rdata`` unloaded while
       ``reg_clear_n`` is low. The other flops that the third change put
       on a later copy of a reset were checked for the same shape, and
       none of them can stick. The cut access or the next one could
       still be issued twice, which R49 mends.
     - directed run ``reg_reset_ack_hang`` (400 trials; 13 hangs on
       release 1.5)
   * - R48
     - The half-sample rule of R46 acts wherever two opposite decisions in
       a row lie within a factor of two. A lateral offset whose fraction
       is near 0.5 puts the B and D stripes alone there, and the rule
       pulls the loop at every one of them. At the nominal speed readers
       lost up to 33 of 35 frames after acquiring, the acquisition range
       narrowed, and at a raised ``GAIN`` frames were lost with
       ``SLICE_THR`` at reset.
     - serious
     - A half-sample crossing now needs the pair within a quarter of each
       other and a sample before it on the first one's side within a
       quarter of it, and the escape error is taken only after nine such
       crossings in a row, more than a burst holds (specification, Timing
       loop). Only a loop whose stripes all sit half a sample off is
       moved. Acquisition, the raised level and the lateral offsets give
       the figures of release 1.5 or better on the reference model, and
       ``stress`` runs with ``SLICE_THR`` at reset again
       (``runs/model-03.rst``).
     - bench case ``lateral_half`` with ``+acquire_within=10 +keep_valid``
       (fails on release 1.6), model tests
       ``test_reader_with_stripes_half_a_sample_apart_keeps_its_frames``
       and ``test_flat``
   * - R49
     - A ``rst_reg_n`` pulse shorter than one ``clk_reg`` period clears the
       bridge's core side some 100 ns before ``reg_clear_n`` clears
       ``request_level``, so the core side issues the cut request again.
       A request taken by the register side while ``reg_rst_n`` is low,
       ahead of its clear, is cleared and taken again as well.
     - minor
     - The core side's request synchronizer resets high, and the core side
       issues nothing until it has seen the request low. The register side
       sets ``request_level`` only while ``reg_rst_n`` is high. Every other
       pair of bridge flops on different copies of ``rst_reg_n`` was
       checked: the acknowledge synchronizer resets high, ``reg_ack`` is
       held low by R47, and the request registers load only with
       ``request_level`` low.
     - directed run ``reg_reset_reissue`` (600 trials; 257 repeated cut
       accesses and 116 repeated new writes on release 1.6)
   * - R50
     - A ``rst_core_n`` pulse shorter than one ``clk_core`` period that
       ends just before the bridge issues an access leaves the reset level
       high to the next edge only, so ``core_held`` shows it for exactly
       the three cycles that ``issue_age`` skips. The register file's
       access sequence drops the access meanwhile, ``lost`` never rises,
       and the port hangs until ``rst_reg_n``.
     - serious
     - The bridge keeps any view of the core reset between an issue and
       the end of ``issue_age`` (``reset_seen``), and takes the loss from
       it (specification, Resets). The bridge's answer hold, the register
       file's access sequence and the channels' access sequences were
       checked for the same shape: the answer hold drops an answer on any
       view of the reset within its window, and the other two clear on
       their own reset without judging one over a window.
     - directed run ``core_reset_short_pulse_issue`` (1,020 trials; 160
       hangs on release 1.7)
   * - R51
     - A loop about 0.2% off the tape moves the grid half a grid sample
       against the pattern in each of the four gaps between bursts. The
       phase error does not see a shift of half a sample, so the loop
       settles with the lock set while every frame fails the spacing
       window by two samples, and the frame-length count does not see it.
       Readers started 0.2% off the tape and readers whose integrator
       holds an old error after a ``STEP`` write stayed there.
     - serious
     - Two first-stripe spacings of 958 or 962 grid samples in a row clear
       the lock score and step the integrator by ``STEP / 512`` toward the
       tape (specification, Burst timing, Spacing slip). Acquisition from
       0.15% and 0.2% errors now succeeds in 91 and 95 of 96 starts by
       frame 20 (``runs/model-04.rst``).
     - bench cases ``false_lock`` and ``frame_checks`` (reader 1) with
       ``+acquire_within=10 +keep_valid``
       (no five valid records in a row on release 1.7), model tests
       ``test_reader_off_the_tape_by_two_samples_a_frame_leaves_the_false_lock``,
       ``test_step_write_after_a_speed_step_gives_valid_frames`` and
       ``test_spacing_slips_step_the_integrator``
   * - R52
     - At a lateral offset near half a grid sample the loop can settle with
       one group of bursts at its usual point and the other half a grid
       sample off. The equalizer's updates on that group's zero decisions
       lower its gain until the group is no longer found, so no frame
       boundary is found (no record in 40 frames for some readers).
     - serious
     - A frame watchdog: 2048 detector indices with bursts and no frame
       boundary move the grid a quarter of a grid sample and restore the
       reset taps, if the loop is locked (specification, Burst timing,
       Frame watchdog). No bench cases but ``lateral_trap`` and
       ``frame_checks`` reach it.
     - bench cases ``lateral_trap`` and ``frame_checks`` (reader 0) with
       ``+acquire_within=10 +keep_valid``
       (no record on release 1.7), model tests
       ``test_reader_with_one_group_of_bursts_half_a_sample_off_finds_its_frames``
       and ``test_watchdog_shifts_the_grid_a_quarter_sample_once_locked``

A pause while the FIFO is full was argued from the RTL only. The bench can
hold the core clock for at most two edges, and the case generator has no
window for a full FIFO. While full, ``write_accept`` is low, so the flag
sets with valid high in both releases and with valid low in this change
only, which the pause calls for anyway. We did not run the metal stage, a
timing or slew report of the two nets with their new load, gate-level
simulation, or a pause that starts on the edge of an ADC reset while valid
is high, which the bench's quiet windows around an exact event rule out.
The unloaded ``o21a_1`` of each channel is also left for the sign-off
structure check to judge.

Both moderate findings were acted on in the change. The interface notes
(ADC input) and the specification (``sample_fifo``) now say that an edge
with ``adcN_valid`` low is a lost sample that flags the next stored sample,
and that ``adcN_valid`` must be high at every edge (R42). The change's
configuration runs ``+test=stress +case=valid_pause`` as an extra bench run
(R43). Extra runs do not run on the netlists, so a layout that mends one
channel only is left to the sign-off's equiv and rtl checks of the final
netlist, which compare ``write_gap`` of each channel register by register,
and to ``make gap-cone-check`` on the nets that the edit names.
