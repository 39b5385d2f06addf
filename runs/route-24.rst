route-24: the short core reset, spacing slip and frame watchdog change, laid out anew
=====================================================================================

route-24 is the layout of the engineering change
``eco/06_reissue_and_frame_checks``, built by ``make eco6-final`` from the
change's source copy (all six folders' patches on release 1.2's sources) in
``build/flow/06_reissue_and_frame_checks``, with the frozen design's stages,
the third change's settings (SRAM pins held to 0.5 ns, antenna split ratio
2,600) and two settings of its own (``TRUNK_STACK_BLOCKERS``,
``CLOCK_INVERTER_FLOOR``). route-23 has no spare cells, so the change is not
a metal-only edit. The change mends three faults of release 1.7, each with a
test that fails on release 1.7's RTL (``make directed-fault-eco6``) and
passes on the change.

Faults and mends
----------------

**Short core reset at the issue.** ``lost`` in ``reg_bridge`` took the loss
only when ``core_held`` was still high once ``issue_age`` had run out. The
reset level of a ``rst_core_n`` pulse inside one core period is high only
to the next edge, so ``core_held`` shows it for exactly three cycles, and
when the issue falls on the edge before them all three lie inside the
cycles that ``issue_age`` skips. The register file's access sequence drops
the access meanwhile, and the port hung. The bridge now keeps any view of
the reset from the issue on (``reset_seen``) and takes the loss from it.
The answer hold drops an answer on any view of the reset within its
window, and the register file's and the channels' access sequences clear
on their own resets without judging one over a window, so none has the same
shape. The directed run ``core_reset_short_pulse_issue`` steps pulses of
1.1 to 12.1 ns in 0.5 ns across the issue of a write and of a read of
``SCRATCH`` with both readers streaming, 1,020 trials::

    MISMATCH ... reg_ack stayed low for 400 clk_reg cycles, acc_req rose 1 times
    DIRECTED FAIL core_reset_short_pulse_issue (161 errors)       (release 1.7)
    DIRECTED PASS core_reset_short_pulse_issue                    (eco/06_reissue_and_frame_checks)

Every release 1.7 hang came from a pulse that lay wholly inside the core
period before the one ahead of the issue. The change passed the run with
four testbench seeds.

**False lock about 0.2% off the tape** and **lateral trap.**
``runs/model-04.rst`` gives the causes, the rules tried and the model's
figures. Two first-stripe spacings of 958 or 962 grid samples in a row
clear the lock score and step the integrator by ``STEP / 512``
(``burst_timing`` keeps the slip and its direction, ``frame_buffer`` counts
and issues the step with the lock clear, ``loop_filter`` adds it at the next
valid error). A frame watchdog in ``burst_timing`` counts detector indices
since the last frame boundary and after 2048 with a burst names an index 64
ahead; ``frame_buffer`` adds a quarter grid sample to that sample's fourth
successor's kick through the lock clear's path, and ``lms_equalizer``
restores the reset taps in place of that sample's update, both if the loop
is locked there. The bench cases ``false_lock`` and ``lateral_trap`` run
with ``+acquire_within=10 +keep_valid``, and so does ``frame_checks``, one
of the design's own bench runs, which joins the trapped reader on channel
0 and a false-lock reader on channel 1::

    MISMATCH ... reader 1: no 5 valid frame records in a row within its first 10; 10 frame records seen (IIIIIIIIII)
    false_lock fails on 05_escape_and_reissue as it must
    MISMATCH ... reader 0: no 5 valid frame records in a row within its first 10; 0 frame records seen (none)
    lateral_trap fails on 05_escape_and_reissue as it must
    BENCH PASS                                                    (both, eco/06_reissue_and_frame_checks)

No other bench case takes a spacing slip step or a watchdog shift, and
every other case gives release 1.7's records.

Layout
------

The change synthesizes to 48,826 cells (7,547 registers), 1,465 cells and
191 registers more than the fifth change. Six builds were needed before the
trunk rule held:

=====  ==========================================  ============  ==========================================
build  change                                      trunk misses  ECO rounds
=====  ==========================================  ============  ==========================================
1      first two faults, a 5 by 33 bit product     0             none; 23 router violations at SRAM edges
       for the frequency step
2      all three faults, 16-bit shift indices      36            143 to 49, round 0 kept
3      8-bit shift indices, one frequency          5             5 to 11, round 0 kept
       register (254 clock delay buffers, 388
       in build 2)
4      trunk mending routes the nets that cover a  10            signal clearances first: 5 in round 1,
       missed pin's stack off it first                           later rounds up to 68
5      mending in three passes, output pins too    2             2 to 8, round 0 kept
6      clock inverters no smaller than clkinv_4    0             none
=====  ==========================================  ============  ==========================================

The misses of builds 2 to 5 sat at the clock taps and mid inverters. In
build 3 the met3 wire of ``clock_delay_2125113`` ran along the track over
the input of ``clock_mid_34``, whose own net then reached it by a met2 jog
of 2 um; the other net's pin lay 1.84 um along the same track. In build 5
the one miss left was the output of ``clock_mid_164``, a ``clkinv_2``,
reached by a met1 run of 1.74 um: the input strip of a ``clkinv_2`` lies
between two met3 tracks in one row orientation, and next to the output's
track in the other. The ECO rounds re-routed whole trunk nets such as
``clock_tap_logic_4_clock``, whose other pins then took met2 jogs, so they
did not converge. The mending steps and the inverter floor act only with
their variables set, so the frozen design's stages and route-23 are as
before. The two ECO-stage rules of build 4 (clearances to signal wires
mended in a round of their own, and the trunk nets of a round routed
alone first) were not kept: the frozen design's ECO stage runs rounds too,
and its DEF no longer matched release 1.2's, while route-24's routed
layout needs no ECO round.

The routing stage's own timing::

    clock spread on global routes: 0.629 ns (2.870 to 3.499 ns), target 0.550 ns
    clock spread on global routes after 1 tap delays: 0.548 ns (2.958 to 3.506 ns)
    timing routed       ss_100C_1v60  WNS   0.311 ns  TNS     0.000 ns  hold   0.359 ns
    timing routed       ff_n40C_1v95  WNS   4.936 ns  TNS     0.000 ns  hold   0.104 ns

The rule report of route-24::

    trunk segments off met3/met4: 0 (320 of 320 trunk nets routed)
    trunk segments closer than twice minimum spacing: 0 of 6108 trunk segments on met3/met4
    padding violations: 0 of 21779 padded cells
    block shapes on reserved tracks: 0 (signal 0, supply 0, pins 0) over 572 tracks
    RULES PASS

The clock report of route-24 (slow-corner extraction rules, as sign-off
extracts) and the SRAM pin checks::

    clk_core  7213 sinks  insertion  3.420 ns  skew  0.545 ns
    PASS clk_core insertion 3.420 ns, limit 3.5 ns
    PASS clk_core skew 0.545 ns, limit 0.6 ns
    sram slew ss_100C_1v60: worst 0.378 ns at u_channel0.u_frame_ram1.u_macro/addr0[2], 0 of 76 pins over 0.50 ns
    worst hold slack at an SRAM input 0.264 ns

The clock tree has less margin than route-23's (3.354 ns and 0.458 ns): the
inverter floor keeps at ``clkinv_4`` the 26 mid inverters that balancing
made ``clkinv_2`` or ``clkinv_1`` in build 5, and the routing stage needed one tap delay to bring the
spread of the global routes from 0.629 ns to 0.548 ns. The setup slack at
ss is 0.139 ns below route-23's (signoff-14).

Two clones of the same sources built route-24 to the same DEF (SHA-256
beginning ``5280e72a``), in about 10 minutes each with the frozen design.

Not run: gate-level simulation of the new directed run (it runs on the RTL
only), and the layout's ECO stage rounds, which route-24 did not need.
