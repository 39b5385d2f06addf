route-21: the strobe and reset crossing change, laid out anew
==============================================================

route-21 is the layout of the engineering change ``eco/03_crossings``,
built by ``make eco3-final`` from the change's source copy (all three
folders' patches on release 1.2's sources) in ``build/flow/03_crossings``,
with the frozen design's stages, at 8 threads, in about 7 minutes. It
mends four faults of release 1.4. Each fault has a test that fails on
release 1.4's RTL (``make directed-fault``) and passes on the change.

Faults and mends
----------------

**Strobes across a disable.** The equalizer's output strobe and the
conditioner's valid pipeline were flops of the free clock cleared by
``channel_enable``, while the data they mark sat behind the clock gate. A
disable that fell right after a gated load dropped the strobe before the
next gated unit took it, while the frame buffer, on the free clock, had
already taken it. ``eq_index - det_index`` then grew by one at each such
disable, and every later frame was stored one sample off its stripe
indices. The strobes are now flops of the gated clock, so a stopped clock
holds them until the next gated edge takes them. A FIFO sample that
arrives as the clock stops is held and taken after the re-enable. The
directed run ``disable_strobe`` disables a locked reader in each phase of
the grid cadence and checks the units against shadow copies::

    MISMATCH at 213639.25 ns, reader 0: DC estimate -118 with the conditioner drained, the samples that reached the timing loop give -110
    MISMATCH at 213676.75 ns, reader 0: eq_index 4241 and det_index 4225 differ by 16 with the detector drained, 15 expected
    DIRECTED FAIL disable_strobe (29 errors)                  (release 1.4)
    DIRECTED PASS disable_strobe                              (eco/03_crossings)

**Gap before the next first stripe.** ``burst_timing`` had no gap input,
so a gap between ``F[f+1]`` and ``A0[f+1]`` reached frame ``f`` only
through the spacing window. The detector now carries each sample's gap
flag with its decision, and a flag from the boundary up to and including
the first stripe fails the spacing of the frame before. The reference
model had the same gap, and now applies the rule with a unit test that
fails on the old model. The case ``frame_end_gap`` puts pauses of 1 to 3
ADC cycles, an ADC reset and a disable in that window; its bench run
(``+test=adc_reset +case=frame_end_gap``)::

    MISMATCH at 141419.8 ns, test adc_reset: reader 0 record #1 (class 0): expected 5800100000000000, got 420010007d562000
    BENCH FAIL (8 errors)                                     (release 1.4)
    BENCH PASS                                                (eco/03_crossings)

Regenerated with the mended model, the case ``spacing_wait`` now expects
two more invalid frames (reader 0 frame 4, reader 1 frame 2), whose
spacing window its pauses reach.

**Reset crossings.** ``acc_req`` of the bridge had an asynchronous reset
from ``rst_reg_n`` and fed register-file flops of ``rst_core_n``, and
``acc_done`` and ``acc_rdata`` the reverse. The same held for the FIFO
write sides and capture registers under ``rst_adc_n``, whose flops reach
the FIFO storage. Every such flop now clears on a copy of its reset taken
through two flops of its own clock, so it changes only at clock edges.
Because an answer that the register file takes as ``rst_core_n`` asserts
can still hold a mix of old and cleared bits, the bridge holds every
answer for two core cycles and drops it, to be issued again, if the core
reset shows meanwhile. The directed runs give one sampling path a
testbench-only delay of 0.3 ns::

    MISMATCH at 15838.75 ns, reg_reset_race: write 00000001 to 001, rst_reg_n 0.05 ns before the edge that samples acc_req: target 001 holds 00000003, neither the old 00000002 nor the new 00000001
    MISMATCH at 1438.75 ns, core_reset_race: read of 044, rst_core_n 0.05 ns before the edge that samples acc_done: acknowledged with 00000000, neither the old read 075e8315 nor the later one 40000000

Both fail on release 1.4 (3 and 8 errors) and pass on the change.
``core_reset_torn_read`` delays half the bits of the word the register
file loads. On the change's RTL without the answer hold it failed with 12
errors (``read of 003, rst_core_n 0.05 ns before the edge that loads
acc_rdata: acknowledged with 020a8202, neither the old read 075e8317 nor
the later one 00000000``); on the change it passes, every answer being the
later read. On release 1.4 it fails on its own guard (no mixed word can
form where the answer clears at once), so ``directed-fault`` leaves it out.
``make reset-crossings`` elaborates the RTL flat and lists every flop of
one reset sampled by a flop outside it, declared synchronizer first stages
aside: 28 sources on release 1.4 (``reset-crossings-fault``), none on the
change.

**SRAM pin slew.** The run-time SRAM views of this build hold ``addr0``,
``wmask0`` and ``addr1`` to 0.5 ns, the views' own default, in place of
0.04 ns, so that repair meets 0.5 ns there (``SRAM_PIN_SLEW``). The timer
takes no slew limit on a pin, so the constraints keep the design limit of
1.5 ns, and ``make sram-slew`` checks 0.5 ns at each corner on the final
layout, with the kit's extraction rules for that corner:

==================  =============================  ============================
corner              route-20 (frozen, 1.2 to 1.4)  route-21
==================  =============================  ============================
ss_100C_1v60        1.168 ns, 21 of 76 pins over   0.390 ns, none over
tt_025C_1v80        0.680 ns, 5 over               0.240 ns, none over
ff_n40C_1v95        0.462 ns, none over            0.168 ns, none over
==================  =============================  ============================

The worst pin of route-21 is ``u_channel1.u_frame_ram0.u_macro/addr0[7]``
at every corner; the full lists are ``build/flow/sram_slew_03_crossings``.

Two mutants of the sign-off check survive the bench on the change's RTL and
now have directed runs. ``history_read_collision`` aims history reads at
record writes; with ``register_pending`` never set (mutant 6) the first
read that meets a write is lost and the port hangs (``read of d8f not
returned by record_history within 5 core cycles, it met a record write``).
``reg_reset_short_pulse`` cuts an acknowledged access with a ``rst_reg_n``
pulse shorter than a ``clk_reg`` period; with ``~answered`` stuck at 1
(mutant 109) ``reg_ack`` rises before the next access is done and stays
high (154 errors). Both pass on the change.

Layout
------

The first build of the change's RTL routed clean but left the core
clock's skew at 0.620 ns against the 0.6 ns limit: the tap
``clock_tap_logic_3`` came out 0.3 ns earlier than the rest of the tree
once routed (its registers 2.690 to 3.053 ns, every other tap from 2.885
ns), and ``clock_tap_logic_0``, the latest, drives its mid inverters with
0.94 ns of slew. Resizing leaf buffers and mid inverters on the routed
database moved the spread by no more than 10 ps and rerouted whole trunk
nets, so the flow now reads the spread on the global routes
(``flow/skew_taps.tcl``), where it came within 0.06 ns of the routed one
either way, and delays a tap whose earliest register lies more than 0.55
ns before the latest with a ``clkbuf_16``, as the tree stage does on the
placement estimate. The frozen design reads 0.535 ns there and is left
as it was.

Three antenna steps were added for the same reason, each idle on the
frozen design:

* Rounds on the detailed routes repair with diodes only. The repair had
  bridged the wires on the detailed routes, and the next detailed route
  undid the bridges, so the same 28 nets came back in three rounds.
* A pin that diodes have not mended after a round gets a buffer beside it,
  outside the macro for an SRAM pin (``u_channel0.u_frame_ram1`` ``csb0``
  and ``web0`` and four others here).
* Wires that rest on three diodes are read with the diodes set aside, and
  each pin whose side-area ratio on a layer passes 2,600 gets a buffer
  (``ANTENNA_SPLIT_RATIO``; three diodes allow 3,121 on met3 and met4). A
  whole sign-off run of an earlier build failed its antenna check on two
  such nets, at 4,589 and 3,399, the same figures that this reading gives.
  route-21 split four (ratios 3,584 to 4,044).

The routing stage left two met3 pieces of the tree's delay net
``clock_delay_374683`` 0.51 and 0.55 um from the signal net ``net1580``.
Routing the trunk net again put a met2 run at its driver's output pin in
every round, so when every miss is a trunk wire close to a signal wire the
ECO stage now routes only that signal net again, around the held trunk;
round 1 ended with no miss.

======================================  ==================  ==================
figure                                  route-20 (1.2)      route-21
======================================  ==================  ==================
cells after synthesis, registers        46,424, 7,268       46,661, 7,331
clock spread on global routes (ns)      0.535               0.649, 0.484 after
                                                            one tap delay
routed WNS ss, hold ff (ns), flow       +0.302, +0.101      +0.729, +0.104
clk_core insertion, skew (ns)           3.416, 0.569        3.278, 0.435
rule report: off met3/met4, close,      0, 0, 0, 0          0, 0, 0, 0
padding, reserved tracks
router DRC, antenna nets, lone diodes   0, 0, 0             0, 0, 0
worst SRAM address or mask slew, ss     1.168 ns            0.390 ns
======================================  ==================  ==================

``make start-check``, ``make eco1-check`` and the metal-01 DEF's SHA-256
were taken again after the flow changes: the frozen design, patch-01 and
metal-01 rebuild byte for byte as before.
