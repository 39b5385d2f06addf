route-23: the half-sample run and register-port reset change, laid out anew
===========================================================================

route-23 is the layout of the engineering change ``eco/05_escape_and_reissue``,
built by ``make eco5-final`` from the change's source copy (all five
folders' patches on release 1.2's sources) in
``build/flow/05_escape_and_reissue``, with the frozen design's stages and
the third change's settings (SRAM pins held to 0.5 ns, antenna split ratio
2,600). route-22 has no spare cells, so the change is not a metal-only
edit. The change mends two faults of release 1.6, each with a test that
fails on release 1.6's RTL (``make directed-fault-eco5``) and passes on the
change.

Faults and mends
----------------

**Half-sample rule on the B and D stripes.** ``runs/model-03.rst`` gives
the cause, the rules tried and the figures. A half-sample crossing now
needs two opposite decisions in a row within a quarter of each other in
size, after a sample on the first one's side within a quarter of it, and
the phase detector takes its escape error only after nine such crossings in
a row. A four-bit run counter and a flag of the sample before the pair are
new in each channel's phase detector. The escape flag that holds the
equalizer marks the errors taken. The bench case ``lateral_half`` (both
readers at step 2.0 with every register at reset, PR4 dibit, constant
lateral offsets 12.498 and -10.455 grid samples) runs with
``+acquire_within=10 +keep_valid``, which requires five valid frame records
in a row within the first ten and every later frame record valid::

    MISMATCH at 354444.8 ns, test workload: reader 0: frame record 6 invalid, after 5 valid frame records in a row by frame record 5
    lateral_half fails on 04_ack_and_lock as it must              (release 1.6)
    BENCH PASS                                                    (eco/05_escape_and_reissue)

The model tests ``test_reader_with_stripes_half_a_sample_apart_keeps_its_frames``,
``test_flat`` and one case of ``test_half_sample`` fail on release 1.6's
model. ``stress`` runs with reader 0's ``SLICE_THR`` at reset again, and
``adapt_disable`` and ``disable_sweep`` with release 1.5's start taps and
tap tolerance: no bench case but ``half_sample`` takes an escape error, so
those cases see release 1.5's loop.

**Repeated access after a short rst_reg_n.** The core side of
``reg_bridge`` clears two or three core edges after the assertion, and
``reg_clear_n`` clears ``request_level`` about 100 ns later, so a core side
that had already left the reset issued the cut request again. A request
that the register side took while ``reg_rst_n`` was low, ahead of its own
clear, was cleared and taken a second time as well. The core side's
request synchronizer now resets high and nothing is issued until it has
shown the request low, and the register side sets ``request_level`` only
while ``reg_rst_n`` is high. The other pairs of bridge flops on different
copies of ``rst_reg_n`` were checked from the RTL: the acknowledge
synchronizer resets high, ``reg_ack`` is held low while ``reg_clear_n`` is
low, and the request registers load only while ``request_level`` is low.
``make reset-crossings`` passes. The directed run ``reg_reset_reissue``
counts the accesses that reach the register file from a cut read or write
of ``SCRATCH`` or reader 0's ``SLICE_THR`` to the host's first access after
a pulse of 1 to 39 ns, 600 trials, one in four within 20 ns of the request::

    MISMATCH at 5398.75 ns, reg_reset_reissue: write to 046 cut by a 6.75 ns rst_reg_n at 4133.35 ns, 6 core cycles and 7.60 ns after the request: register_file took the cut access 2 times, at +29.90, +104.90 ns from the start of the pulse, before the new write
    FIGURE repeats 257                                            (release 1.6)
    DIRECTED PASS reg_reset_reissue
    FIGURE repeats 0                                              (eco/05_escape_and_reissue)

A copy with the core side's fix alone took the new write twice in 7 of the
600 trials, and the whole change passed 80,000 trials over 16 seeds with
5,000 each. Every other directed run passes on the change.

Layout
------

The change synthesizes to 47,361 cells (7,356 registers), 42 fewer cells
and 15 more registers than the fourth change, at a starting utilization of
46.31%. The build took about 6 minutes at 8 threads. The routing stage's
own timing::

    timing routed       ss_100C_1v60  WNS   0.573 ns  TNS     0.000 ns  hold   0.572 ns
    timing routed       ff_n40C_1v95  WNS   4.858 ns  TNS     0.000 ns  hold   0.101 ns

The ECO stage found no trunk miss after round 0 and kept it. The rule
report of route-23::

    trunk segments off met3/met4: 0 (389 of 389 trunk nets routed)
    trunk segments closer than twice minimum spacing: 0 of 6850 trunk segments on met3/met4
    padding violations: 0 of 21385 padded cells
    block shapes on reserved tracks: 0 (signal 0, supply 0, pins 0) over 572 tracks
    RULES PASS

and the clock report (slow-corner extraction rules)::

    clk_core  7022 sinks  insertion  3.354 ns  skew  0.458 ns  latest late less earliest early  0.733 ns

The SRAM address and mask pins are within 0.5 ns at every corner (0.361,
0.200 and 0.137 ns at ss, tt and ff). The DEF's SHA-256 begins ecc727a4.
The synthesized netlist is proved equal to the RTL (``make equiv-synth``),
the shift simulation of the stitched netlist passes on all 10 chains with
7,356 scan flops, and the reset check finds no unknown output. The sign-off
runs are in ``runs/signoff-13.rst``.
