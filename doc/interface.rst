Durian-SSC interface
====================

This document gives what is seen at the ports and registers of
``durian_ssc``, fully enough to verify the block from outside. The function
behind it is in the specification (``doc/spec.rst``).

Ports
-----

==================  ===  =====  ============  ============================================
port                dir  width  clock         function
==================  ===  =====  ============  ============================================
``clk_core``        in   1                    core clock, 80 MHz
``rst_core_n``      in   1      async         core reset, active low
``clk_adc``         in   1                    ADC clock, 40 MHz
``rst_adc_n``       in   1      async         ADC-side reset, active low
``adc0_data``       in   10     ``clk_adc``   reader 0 sample, signed
``adc0_valid``      in   1      ``clk_adc``   reader 0 sample valid
``adc1_data``       in   10     ``clk_adc``   reader 1 sample, signed
``adc1_valid``      in   1      ``clk_adc``   reader 1 sample valid
``clk_reg``         in   1                    register-port clock, 25 MHz
``rst_reg_n``       in   1      async         register-port reset, active low
``reg_req``         in   1      ``clk_reg``   request level
``reg_write``       in   1      ``clk_reg``   1 for a write
``reg_addr``        in   12     ``clk_reg``   word address
``reg_wdata``       in   32     ``clk_reg``   write data
``reg_rdata``       out  32     ``clk_reg``   read data, valid with ``reg_ack``
``reg_ack``         out  1      ``clk_reg``   acknowledge level
``pos_valid``       out  1      ``clk_core``  record offered
``pos_data``        out  64     ``clk_core``  record
``pos_ready``       in   1      ``clk_core``  record taken at this edge if valid
``scan_en``         in   1                    scan shift enable (0 in operation)
``test_mode``       in   1                    test mode (0 in operation)
``scan_in``         in   10                   scan chain inputs
``scan_out``        out  10                   scan chain outputs (0 until stitched)
==================  ===  =====  ============  ============================================

ADC input
---------

A sample is taken at each rising edge of ``clk_adc`` with ``adcN_valid``
high. There is no back-pressure. A sample is dropped, and the next stored
sample flagged as a gap, when the channel is disabled, when the FIFO is full
(the ADC faster than half the core clock), during ``rst_core_n`` (as seen
through its synchronizer in ``clk_adc``), and while ``rst_adc_n`` is low.

The ADC delivers one sample at every ``clk_adc`` edge, so ``adcN_valid``
must stay high in operation. An edge with ``adcN_valid`` low is a lost
sample, and from release 1.4 on it flags the next stored sample as a gap as
well, so the frame that holds the pause is invalid. Release 1.3 and earlier
set no flag for a pause, and a frame with a pause of one to three cycles
could go out valid with its position up to about 100 of 65,536 off. An
interface that toggles ``adcN_valid`` at a lower sample rate is not
supported.

Position link
-------------

``pos_valid`` and ``pos_data`` leave flip-flops. A record is taken at a
rising edge of ``clk_core`` where ``pos_valid`` and ``pos_ready`` are both
high. ``pos_data`` holds while ``pos_valid`` is high and ``pos_ready`` low.
Every record is offered exactly once, in order within each channel. The two
channels are served round-robin, so the order between channels depends on
timing. ``pos_ready`` may be held high, toggled or random.

Records are 64 bits.

Frame record:

=========  ==============================================
bits       field
=========  ==============================================
63:62      ``01``
61         channel (0 or 1)
60         invalid
59         unrefined
58         overflow: a record of this channel was dropped before this one
57         PPM bit
56         0
55:44      frame sequence number
43:32      0
31:16      position (A-B over A-C interval, 16 fractional bits)
15:0       velocity (grid samples per input sample, 14 fractional bits)
=========  ==============================================

LPOS record:

=========  ==============================================
bits       field
=========  ==============================================
63:62      ``10``
61         channel
60:59      0
58         overflow, as above
57:56      0
55:44      sequence number of the frame that completed the word
43:36      0
35:0       LPOS word, first bit in bit 35 (sync ``0xFE`` in 35:28)
=========  ==============================================

An invalid frame has bit 59 set as well, and PPM, position and velocity 0.
A frame is also invalid when the spacing from its first stripe to the next
frame's first stripe, or the number of grid samples that it spans, lies
outside its window in the specification (``doc/spec.rst``, section Burst
timing), as when the loop slips grid samples in a speed change. The record
of an otherwise valid frame is therefore made only after the next frame's
first stripe, or as invalid once it has waited 16,383 enabled core cycles.
That stripe is the first one detected after the boundary that closes the frame,
and it alone judges the record. A later frame cannot change it, even when
the next frame is a short one (a replayed burst, say) that closes before
the record leaves. Three frames in a row whose length lies outside its window
and that hold no sample gap clear the channel's lock bit
(``STATUS``, ``CH_STATUS``). The bit reads 0 from then on until two
frames in a row have closed inside the window without a gap and the loop
has locked again.

Register port
-------------

The port is a four-phase handshake on ``clk_reg``. The requester raises
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable. The
block carries out the access in ``clk_core`` and raises ``reg_ack``, with
``reg_rdata`` valid on a read. The requester then drops ``reg_req``, and the
block drops ``reg_ack``. A new request must wait until ``reg_ack`` has
fallen. ``reg_rdata`` holds until the next read completes.

=============  ============================================
word address   contents
=============  ============================================
0x000-0x0FF    registers
0x400-0x5FF    reader 0 frame buffer 0 (read only)
0x600-0x7FF    reader 0 frame buffer 1 (read only)
0x800-0x9FF    reader 1 frame buffer 0 (read only)
0xA00-0xBFF    reader 1 frame buffer 1 (read only)
0xC00-0xCFF    reader 0 record history (read only)
0xD00-0xDFF    reader 1 record history (read only)
=============  ============================================

History word ``2r`` holds
bits 31:0 of record slot ``r`` and word ``2r+1`` bits 63:32. A write to a
memory window is acknowledged and has no effect. Unlisted addresses read as 0
and ignore writes.

Shared registers:

=======  ==============  ======  ============  ========================================
addr     name            access  reset         contents
=======  ==============  ======  ============  ========================================
0x000    ``ID``          RO      0x0D55_C001   block identifier
0x001    ``CONFIG``      RW      0             bit 0 reader 0 enable, bit 1 reader 1 enable
0x002    ``STATUS``      RO                    bit 0 reader 0 lock, bit 1 reader 1 lock
0x003    ``SCRATCH``     RW      0             32 bits, no function
0x004    ``LINK_DROP0``  RO/WC   0             records of reader 0 dropped at the queue (16 bits, saturating), cleared by any write
0x005    ``LINK_DROP1``  RO/WC   0             the same for reader 1
=======  ==============  ======  ============  ========================================

Channel registers, at 0x040 for reader 0 and 0x080 for reader 1, plus:

=======  =================  ======  ============  ===========================================
offset   name               access  reset         contents
=======  =================  ======  ============  ===========================================
0x00     ``CH_CONTROL``     RW      0x6           bit 0 dc_mode, 1 loop_enable, 2 adapt_enable, 3 freeze
0x01     ``OFFSET``         RW      0             12-bit signed offset used when dc_mode is 1
0x02     ``GAIN``           RW      32            8-bit unsigned gain, 1.0 = 32
0x03     ``DC_SHIFT``       RW      8             4 bits, DC tracker time constant (0 holds it)
0x04     ``STEP``           RW      0x4000_0000   nominal NCO step, unsigned, 29 fractional bits (2.0)
0x05     ``LOOP_GAIN``      RW      0x0811        bits 4:0 KP, bits 12:8 KI
0x06     ``SLICE_THR``      RW      90            11 bits, phase-detector slicer threshold
0x07     ``LOCK_THR``       RW      192           13 bits, lock error threshold
0x08     ``EQ_LEVEL``       RW      256           15 bits, PR4 level L
0x09     ``EQ_MU_SHIFT``    RW      10            5 bits, LMS step as a shift
0x0A     ``CH_STATUS``      RO/W1C  0             bit 0 lock (RO), bit 1 sample gap seen (write 1 to clear)
0x0B     ``FRAME_SEQ``      RO      0             bits 11:0 sequence number of the last frame record
0x0C     ``HISTORY_PTR``    RO      0             bits 6:0 slot of the next record in the history
0x0D     ``SAMPLE_COUNT``   RO      0             samples taken from the FIFO since the core reset (32 bits, wrapping)
0x0E     ``BUFFER_TAGS``    RO      0             bits 11:0 tag 0, bit 12 tag 0 valid, 27:16 tag 1, bit 28 tag 1 valid
0x10+i   ``EQ_TAP``         RW      see spec      tap ``i`` (16-bit signed), for ``i`` below ``EQ_TAPS``
=======  =================  ======  ============  ===========================================

A read of a register field narrower than 32 bits returns zeros above it;
signed fields are sign-extended.

Ordering and collisions
-----------------------

Where requests meet on one address or resource, the outcome is as follows.

* SRAM port 0 of a frame buffer: the frame write always goes first, then a
  register-port read, then the rereading. A read waits at most one cycle for
  a write. A register-port read of a word that is being written returns the
  old or the new word (the order is free), and firmware sets freeze first for
  a stable read.
* History SRAM: a record write goes before a register-port read.
* Freeze: set at any time, it takes effect at the next frame start. Every
  record made while it is set is unrefined. A frozen buffer reads the same
  until freeze is cleared.
* Link queue full: the new record is dropped and counted, and the next record
  to enter that queue carries the overflow flag. The history still receives
  every record, with the overflow bit clear.
* A register write during a frame takes effect at the next sample that the
  unit processes after the write is carried out, so its effect on the frame
  in progress depends on timing. A tap write while ``adapt_enable`` is set
  may be lost to the next update (the order is free).
* Enabling a channel flushes its FIFO and flags the next sample as a gap.
  Disabling it stops its datapath clock. The registers, frame buffers and
  history of a disabled channel stay readable. A disable in any cycle
  neither repeats nor loses a record: a record made before it is offered
  once, and a frame that closes as it takes effect gets its record after
  the re-enable (the frames that hold the gap are reported invalid).

Resets
------

* During ``rst_core_n`` no record is offered (``pos_valid`` is low), the
  register file and both channels are held in reset, and the ADC side drops
  samples. A register request raised during the reset is acknowledged after
  it ends, once. A request whose access the reset cuts (for example a frame
  buffer read waiting behind a frame write) is also acknowledged once, with
  the word read again after the reset. A request in the first cycle after
  the reset ends is carried out normally. Register values return to their
  reset values.
* During ``rst_adc_n`` samples are dropped. Both channels keep their loop
  and register state, and streaming resumes with the next sample after the
  reset. The frame that holds that sample is reported invalid, and so is
  the frame before it when that sample is the first of its frame.
  Frames whose samples all came before the reset still get their records,
  judged as usual, so the last of them is invalid when the reset falls before
  the next frame's first stripe, whose spacing the lost samples shorten.
* During ``rst_reg_n`` ``reg_ack`` is low and requests are ignored. A write
  carried out before it stays done. A write that the core is carrying out as
  it is asserted is done as requested or not at all, and no other register
  changes. After it the port accepts a request only
  once the core side's acknowledge has fallen, and a request raised in the
  first ``clk_reg`` cycle after it is carried out once.
