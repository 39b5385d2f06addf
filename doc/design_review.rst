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
     - bench runs ``link_toggle`` and ``link_random`` (ready toggled every
       cycle and random, with stalls that fill and overflow the queues;
       every record once and in order); placed timing of the ``pos_ready``
       path (not yet judged with a clock tree)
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
       reserved tracks of route-05)
   * - R8
     - Sinks far from the north-east clock entry and a single large gated
       branch overrun the 3.5 ns insertion cap.
     - serious
     - History SRAMs at the east end of the rows, frame-buffer registers at
       the access channel mouths, no flop behind two gates, the channel
       enable folded into bank gates.
     - ``flow/clock_report.tcl`` on every routed run, at the slow corner with
       derates: 3.27 ns insertion and 0.34 ns skew on route-05
   * - R9
     - IR drop judged at the typical corner understates the drop at the slow
       corner by about 1.27 times for the SRAMs.
     - serious
     - Power and drop are judged at ``ss_100C_1v60``, 3% per rail, with 6 mW
       per SRAM.
     - sign-off ``ir`` check at ``ss_100C_1v60``: 1.24% on the worst rail
       (signoff-02)
   * - R10
     - An ADC reset cleared core-side FIFO flops asynchronously while the
       conditioner and loop kept running, so a mixed word could enter the
       loop.
     - minor
     - A reset acts in another domain only as a level through a
       synchronizer, applied synchronously there.
     - bench runs ``adc_reset`` and ``adc_reset +seed=2`` (four ADC resets at
       random phases of both clocks, each in a short pause of valid samples so
       that every record is compared exactly; at least one invalid frame per
       reset). No reset yet falls on a sample in flight
   * - R11
     - A 3:2 core with a 10 um margin is not a 3:2 die, and the taps were
       left out of the starting utilization.
     - minor
     - The die is 3:2, and the starting utilization counts cells, taps and
       macros over the core.
     - floorplan check in CI (``make check-floorplan``)
