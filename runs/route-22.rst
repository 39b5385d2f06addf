route-22: the register acknowledge and timing loop change, laid out anew
========================================================================

route-22 is the layout of the engineering change ``eco/04_ack_and_lock``,
built by ``make eco4-final`` from the change's source copy (all four
folders' patches on release 1.2's sources) in ``build/flow/04_ack_and_lock``,
with the frozen design's stages and the third change's settings (SRAM pins
held to 0.5 ns, antenna split ratio 2,600). route-21 has no spare cells, so
the change is not a metal-only edit. The change mends two faults of release
1.5, each with a test that fails on release 1.5's RTL (``make
directed-fault-eco4``) and passes on the change.

Faults and mends
----------------

**reg_ack stuck high.** ``reg_ack`` and ``reg_rdata`` kept the
asynchronous reset of the register-port synchronizer, which after a pulse
shorter than a ``clk_reg`` period releases one edge before ``reg_clear_n``,
the two-flop copy that clears ``request_level``, ``answered`` and the
acknowledge synchronizer. An answer pending from before the reset set
``reg_ack`` at the release edge, the copy then cleared ``answered``, and
``release_request`` could never lower ``reg_ack`` again. ``reg_ack`` is now
held low, and ``reg_rdata`` unloaded, while ``reg_clear_n`` is low. Every
other flop that the third change put on a later copy of a reset was checked
for the same shape from the RTL (the bridge's core side, ``adc_reset_level``,
the capture and FIFO write sides, the register file's access sequence), and
none can stick. The directed run ``reg_reset_ack_hang`` cuts a read or
write of ``SCRATCH`` or reader 0's ``SLICE_THR`` with a ``rst_reg_n`` of 1
to 39 ns between two ``clk_reg`` edges, 400 times, and raises a write in the
first ``clk_reg`` cycle after it::

    MISMATCH at 145838.75 ns, reg_reset_ack_hang: write to 046 cut 14 core cycles later by a 10.40 ns rst_reg_n, then write to 003: reg_ack still high 400 clk_reg cycles after reg_req fell, so the port takes no request (answer in flight at the pulse)
    FIGURE hangs 13
    DIRECTED FAIL reg_reset_ack_hang (26 errors)              (release 1.5)
    FIGURE hangs 0
    DIRECTED PASS reg_reset_ack_hang                          (eco/04_ack_and_lock)

The same pulses can still make the bridge issue the cut access, or the
next one, twice; a scratch testbench saw it in 385 of 720 and 29 of 540
trials on both releases. It is listed open in the README.

**Half-sample lock at step 2.0.** ``runs/model-02.rst`` gives the cause,
the rules tried and the acquisition figures. The phase detector now takes
two opposite decisions in a row within a factor of two as a half-sample
crossing, and its error moves the smaller sample onto it. The flag of such
an error travels with the grid sample to the equalizer, whose hold takes
it as a fault. The bench case ``half_sample`` (both readers at step 2.0
with every register at reset, PR4 dibit, stripes 0.48 and 0.49 grid
samples off) runs with ``+acquire_within=20``, which requires five valid
frame records in a row within each reader's first 20::

    MISMATCH at 1966007.2 ns, test workload: reader 1: no 5 valid frame records in a row within its first 20; 2 frame records seen (II)
    BENCH FAIL (8 errors)                                     (release 1.5)
    BENCH PASS                                                (eco/04_ack_and_lock)

The model tests ``test_phase_error`` and
``test_reader_half_a_sample_off_acquires`` fail on release 1.5's model.

Bench cases
-----------

Regenerated with the mended model, four cases needed new settings:

* ``stress`` sets reader 0's ``SLICE_THR`` to 360 with its ``GAIN`` of 128.
  At 90 the precursor of every stripe passed the slicer, the loop could no
  longer rest at the half-sample point, and reader 0 never locked again
  (50 of 50 frames invalid, against 28 before).
* ``adapt_disable`` and ``disable_sweep`` write 0, 300, 4096, 300, 0, 0.
  The old set (0, 0, 2650, 2650, 0, 0) suited the half-sample point, where
  the loop no longer rests, and held the taps at the usual point. The tap
  tolerance of reader 0 is 800 (the design's spread over seeds 1 to 24 with
  the new loop was 761), and the model's taps at the last disable must lie
  more than that from the start set (989).
* ``lpos`` starts reader 0 40 grid samples earlier, so that its first frame
  is valid and the replayed short frame again meets a running record job;
  without it mutant 24 (``pending_seq`` bit 7 stuck at 1) survived.

Every bench run of the design file and the configuration's extra runs pass
on the change's RTL, and the model's 44 unit tests pass.

Layout
------

The change synthesizes to 47,403 cells (7,341 registers), 742 more than
the third change. The build took 461 s from a clean clone at 2 x 4 threads
beside the frozen design's. The routing stage's own timing::

    timing routed       ss_100C_1v60  WNS   0.473 ns  TNS     0.000 ns  hold   0.505 ns
    timing routed       ff_n40C_1v95  WNS   4.769 ns  TNS     0.000 ns  hold   0.109 ns

The ECO stage found five trunk misses, all on ``clknet_1_0_0_clk_adc``.
Round 1 left one, 0.535 um from a VSS via stack on met3. Every later round
started again from round 1 with that one miss, routed the net whole and met
other supply shapes and a signal wire instead, so five rounds kept round 1.
The stage now passes the reports of the rounds not kept into the next round,
and for a miss beside a supply shape puts halos around every supply shape
on met3 and met4 within the net's pins, but for those within 2 um of a pin
of the net, whose via stack they would close (a try without that exception
reached the pin of ``clkbuf_3_4__f_clk_adc`` on met1). Round 3 then left no
miss::

    eco round 0: 5 trunk misses
    eco round 1: 1 trunk misses
    eco round 2: 2 trunk misses
    eco round 3: 0 trunk misses
    eco: round 3 kept, 0 trunk misses

The frozen design and route-21 end with no miss after round 1, so they
never reach the new branches, and ``make start-check`` still finds release
1.2's final DEF. The rule report of route-22::

    trunk segments off met3/met4: 0 (428 of 428 trunk nets routed)
    trunk segments closer than twice minimum spacing: 0 of 7488 trunk segments on met3/met4
    padding violations: 0 of 21294 padded cells
    block shapes on reserved tracks: 0 (signal 0, supply 0, pins 0) over 572 tracks
    RULES PASS

and the clock report (slow-corner extraction rules)::

    clk_core  7007 sinks  insertion  3.395 ns  skew  0.484 ns  latest late less earliest early  0.761 ns

The SRAM address and mask pins are within 0.5 ns at every corner (0.382,
0.219 and 0.149 ns at ss, tt and ff). The DEF's SHA-256 begins 8c0acbbe
in two builds, one from a clean clone. The sign-off runs are in
``runs/signoff-12.rst``.
