patch-01: the record spacing fix patched into release 1.2's layout
===================================================================

patch-01 is release 1.2's final database (route-20) with the record spacing
fix of ``burst_timing`` (commit 32ee1b3) patched in, built by ``make start``
and ``make patch`` at commit 40c6d42 in ``build/flow``, at 8 threads. Every
start cell keeps its place, and the clock tree, pins, outline and trunk
wires are release 1.2's.

Start
-----

``make start`` extracted commit 51c5ed6 into ``build/start_tree`` and ran its
own Makefile to the ECO stage in 479 s. The DEF's SHA-256 equals release
1.2's final DEF (``START PASS``, 07c3dda3...), and the database was byte for
byte that of the build behind signoff-08. ``make start-check`` fails on a
copy of the DEF with one cell moved by a site.

Patch
-----

The four registers whose next state the fix changes are the
``spacing_ready`` and ``spacing_inside`` flops of both channels
(``flow/patch_registers.txt``). Their cones in the new netlist end at
registers, ports, macro pins and at 42 nets of the start that carry the
same logic, which random signatures proposed and an SMT proof confirmed (9
proposals were refuted). The cones hold 66 gates. The start gates that then
drove nothing, 42 of them, were removed, and the carries of three adders
stayed with their sums left open.

====================================  ===================================
figure                                patch-01
====================================  ===================================
cells added                           570: 66 gates, 504 spare cells
cells removed, resized, moved         42, 0, 0
nets routed again                     226 by the stage (273 by sign-off's
                                      count, which adds removed nets)
fill removed, fill added              763, 919
largest move of a gate from the       163 um
middle of what it connects
router violations, antenna nets       0, 0
trunk nets with changed wires         0 of 516
other nets with changed wires         85, every one routed by the patch
WNS ss, hold ff (flow's extraction)   +0.262 ns, +0.101 ns
patch stage wall time                 378 s (64 s without spares)
====================================  ===================================

``make check-wires`` compares every net's routing statements in the start
and patched DEFs: a trunk net must be identical, and any other changed net
must be on the patch's list of rerouted nets. It fails, as it must, on a
copy of the patched DEF with one ``clk_adc`` wire moved by a site
(``make check-wires-bad``).

The rule report on the patched database::

    trunk segments off met3/met4: 0 (516 of 516 trunk nets routed)
    trunk segments closer than twice minimum spacing: 0 of 8298 trunk segments on met3/met4
    padding violations: 0 of 21429 padded cells
    block shapes on reserved tracks: 0 (signal 0, supply 0, pins 0) over 572 tracks
    RULES PASS

The clock report::

    clk_core  6947 sinks  insertion  3.418 ns  skew  0.570 ns
    clk_adc    243 sinks  insertion  1.707 ns  skew  0.013 ns
    clk_reg     84 sinks  insertion  1.033 ns  skew  0.006 ns

No sink was added, yet the latest arrival is 1.9 ps later than release
1.2's (3.4162 to 3.4181 ns at ``fc_length[9]`` of channel 0) and the skew
1.1 ps larger. Every stage of the latest branch got 0.2 to 0.5 ps later
(``clock_hub`` +0.5 ps) with its wires unchanged: the rerouted nets cross
and run beside clock nets, and the extraction gives the clock nets the
coupling. The patch alone, without spares, gave 3.4179 and 0.5702 ns.
Clock nets below the trunk stand grown by one spacing on met3 and met4
while the patch routes, which removed a 7.7 fF run of a register output
beside ``clock_mid_59_clock`` but did not move the latest arrival.

Spare cells
-----------

72 groups of seven cells (504, 1.0% of the start's 51,223 logic cells) stand
on a grid over the logic area, from x 498 to 2,021 um and y 280 to 1,580 um,
every input on the group's tie net and every output open. A 73rd group found
no free sites with open pins within 80 um of its grid point and was left
out. The flops are on no chain and no clock net. The scan simulation counts
7,268 flops on chains and 72 spare flops off them, and the frozen check's
clock tree item counts the spare flops as added flops, which its except list
names with the reason.

Trials
------

================================  ===============================  ==================================
trial                             result                           taken
================================  ===============================  ==================================
cones copied whole (216 gates)    -0.93 ns at ss, routed: a        no; the cones reuse the start's
                                  16-bit ripple of ``fa_1`` spread  proved-equal nets
                                  over the free sites
repair of the copied cones        -0.58 ns (sizing), -0.37 ns      no, as above
                                  (logic rebuilt)
reuse proved against the          equiv failed on channel 1's two  the reference is the netlist
synthesized start netlist         registers: layout repair had     written from the start's layout
                                  given ``_009210_`` other logic
sites under held met1 blocked     329,475 blockages, cells up to   no; pins and internal met1 are
                                  68 um away                       checked against held wires
held vias as vias alone           the router shorted through       vias also stand as pad boxes
                                  their pads
spare ties with HI and LO nets    routing did not close            one tie net a group
================================  ===============================  ==================================

Not run here: the views and the whole sign-off, which are in signoff-09.
