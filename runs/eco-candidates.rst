eco-candidates: the open functional faults against the spare cells
==================================================================

Release 1.3's layout (patch-01) carries 72 spare groups, each with one
``conb_1``, ``nand2_2``, ``nor2_2``, ``inv_4``, ``buf_4``, ``mux2_2`` and
``sdfrtp_1``. We took each functional fault on the README's open list, with
the valid pause of the ADC input as an extra one, sketched the smallest fix
that the specification could state, counted it in spare cell types per
channel, and looked for spare groups near the logic it changes in patch-01.
The table rests on patch-01 as released. Only the chosen change was then
routed and timed (``runs/metal-01.rst``).

Method
------

* Layout: patch-01's DEF and layout netlist of release 1.3. The logic
  centre of a fix is the median origin of the registers it touches, found
  by name. A group is within reach when all seven of its cells lie within
  the radius (Manhattan, cell origins) of that centre
  (``flow/spare_reach.py``).
* Each group gives one cell of every type. An inversion can also take the
  ``nand2`` or ``nor2`` with joined inputs, or the ``mux2`` with its tie
  cell's high output, so a group holds four inverting cells.
* Slack: the setup slack per endpoint at ``ss_100C_1v60`` in mode ``func``
  and the hold slack at ``ff_n40C_1v95``, as release 1.3's sign-off timing
  wrote them. These include the parasitics of the release, not of a change.
* Counts are per channel. Every fix below is per channel, so the layout
  needs twice the count, once near ``u_channel0`` and once near
  ``u_channel1``.

Candidates
----------

.. list-table::
   :header-rows: 1
   :widths: 8 22 17 22 6 25

   * - Candidate
     - Fix the specification would state
     - Cells per channel
     - Groups within 100 / 200 um (channel 0; channel 1)
     - Fits
     - Reason
   * - (a) equalizer does not adapt (R21)
     - Reset taps ``w[c] = w[c+1] = 2650`` (the start set of
       ``adapt_disable``) instead of ``w[c] = 4096``
     - 26 inverting cells (13 reset bits flipped, one inversion at D and one
       at Q each), 0 flops
     - 23 / 17, 18, 23, 24; 19 / 13, 14, 18, 19, 20, 21, 25, 26
     - no
     - Channel 0 has 16 inverting cells within 200 um. The tap paths have
       0.616 ns (channel 0) and 0.738 ns at D, and 1.116 ns from a tap into
       the products. At step 2.0 the new start set is unmodelled.
   * - (b) no acquisition after a larger speed step
     - While lock is clear the filter uses ``KP + 1`` and ``KI + 2``, with
       the register fields limited to 30 and 29
     - 35: 16 ``mux2``, 14 ``inv``, 5 ``nand2`` (two incrementers and the
       lock select)
     - 60 / 49, 50, 58, 59, 60; 63 / 53, 62, 63
     - no
     - 16 multiplexers against 5 and 3 in reach. The select lands on the
       loop filter's worst path (``cfg_ki`` into ``ring_integral``, 1.759
       and 1.475 ns). That the wider gain pulls in a larger step is not
       shown.
   * - (c) hidden single slip
     - Velocity from the time between the first stripes of two frames
       (``960 * 2^20 / period``) instead of ``L`` over the frame's period
     - 78 or more: 26 flops, 52 ``mux2`` (time stamp capture and hold,
       operand select of the period subtractor), the stamp's alignment to
       the detector delay not counted
     - 65 / 57, 58, 64, 65, 66; 67 / 61, 67, 68, 71
     - no
     - 26 flops against 5 and 4 in reach. Divider paths have 1.271 and
       0.678 ns.
   * - (d) loop correction enters the position (R12)
     - The loop filter makes no update from a frame boundary to the end of
       the frame's burst C
     - 10: 1 flop, 1 ``mux2``, 3 ``nor2``, 2 ``nand2``, 3 ``inv``
     - near ``burst_timing`` 46, 47 / 34, 45, 46, 47, 48, 56, 57; 71 / 67,
       70, 71, 72. Near the loop filter 60 / 5 groups; 63 / 3 groups
     - cells only
     - The cells are in reach, but the window must cross from
       ``burst_timing`` to the loop filter, 435 um (channel 0) and 447 um
       apart, and it lands on the update select of the ring registers
       (1.759 and 1.475 ns). The loop would correct on 4 of 18 stripes per
       frame, which the model has not run, and the grid would no longer
       follow a speed change inside a frame, the reason the position is a
       ratio of grid intervals.
   * - (e) record waits for the next frame's first stripe
     - Judge the spacing inside the frame by a window on the A-to-C sum
       (``ac_sum``) and make the record when its job is done
     - 25: about 10 ``nand2``, 8 ``nor2``, 6 ``inv`` (two 12-bit constant
       compares) and a tie high for ``spacing_ready``
     - 64 / 56, 57, 64, 65; 68, 72 / 62, 67, 68, 71, 72
     - no
     - 10 ``nand2`` against 4 and 5 in reach. ``spacing_inside`` has
       0.617 ns in channel 0. The check would also lose the slips between
       burst C and the next frame, which move the velocity.
   * - (f) valid pause sets no gap flag
     - Every ``clk_adc`` edge without an accepted sample, ``adcN_valid``
       low included, flags the next stored sample as a gap
     - 0: the ``write_gap`` flop's D moves to the existing
       ``~write_accept`` net
     - none / 7, 8; none / 37, 38, 50 (not needed)
     - yes
     - One pin per channel moves onto a net that already reaches a gate 3 um
       (channel 0) and 17 um from the flop. The path is one gate shorter, with
       21.059 and 20.016 ns of setup on a 25 ns clock, and 0.326 and 0.394
       ns of hold at ff on the present path through a gate of the same
       depth.

Ranking
-------

By what the layout must give, the order is (f), (d), (a), (e), (b), (c).
The first that fits is (f), and it needs no spare cell at all. (d) fits by
cells only, with nets of about 440 um and a loop rule that the model has
not run. The others need more cells of one type than the groups in reach
hold, and (a) and (e) sit on endpoints with about 0.6 ns of setup slack.

Chosen change: a valid pause is a gap
-------------------------------------

Today ``write_gap`` is set only at an edge with ``adcN_valid`` high whose
sample is dropped. A pause of ``adcN_valid`` therefore loses input time
without a flag, and the frame that holds it can go out valid with a wrong
position. With the change the gap flag follows every edge
without an accepted sample, so the frame holding the pause is invalid by
the rule of section Burst timing, the equalizer holds for 255 samples,
and ``CH_STATUS`` bit 1 is set. The interface document's ADC input section
would read that the next stored sample is also flagged when ``adcN_valid``
was low at any ``clk_adc`` edge since the last stored sample.

The new next state of ``write_gap`` is ``~write_accept``. Synthesis had
built that net for the write pointer enables, so the change is one D pin
per channel:

.. list-table::
   :header-rows: 1

   * - Channel
     - Pin moved
     - From net (driver)
     - To net (driver, place)
     - Left driving nothing
   * - 0
     - ``u_channel0.u_sample_fifo.write_gap$_DFFE_PP1P_/D`` (``sdfstp_1`` at
       946.2, 919.4)
     - ``_021053_`` (``_062116_``, ``o21a_1``)
     - ``_013392_`` (``_054980_``, ``nand4b_1`` at 972.4, 922.1, 6 loads)
     - ``_062116_``
   * - 1
     - ``u_channel1.u_sample_fifo.write_gap$_DFFE_PP1P_/D`` (``sdfstp_1`` at
       1640.8, 981.9)
     - ``_009923_`` (``_051759_``, ``o21a_1``)
     - ``_009864_`` (``_051700_``, ``inv_1`` at 1654.6, 976.5, 5 loads)
     - ``_051759_``

The two ``o21a_1`` cells keep their places and inputs (``cap_valid``,
``write_gap`` and the ``~write_accept`` net), and their output nets lose
their only load. No new cell is used, so no spare flop goes onto a clock
net. The scan input of ``write_gap`` is untouched.

An exhaustive evaluation of both cones over their 11 register inputs (the
write and synchronized read pointers, the core flush, the enable and
``cap_valid``), with the cell functions of the kit's slow Liberty, gave:

::

  channel 0: _013392_ against not write_accept: 0 mismatches of 2048
  channel 0: _021053_ (present D, gap held low) against not write_accept, must differ: 1024 mismatches of 2048
  channel 1: _009864_ against not write_accept: 0 mismatches of 2048
  channel 1: _009923_ (present D, gap held low) against not write_accept, must differ: 1024 mismatches of 2048

The present D differs exactly where ``cap_valid`` is low, which is the
change. The evaluation script is not part of the project. The proof of
record is the sign-off's equiv check of the changed layout's netlist
against the changed RTL's synthesis, register by register
(``runs/metal-01.rst``). The RTL change is ``eco/02_valid_pause/rtl.patch``.

Not done
--------

* The cell counts of (a) to (e) are estimates from sketches that were not
  synthesized, and the functional benefit of (a), (b) and (d) is not
  shown by any model run.
* The slack and hold figures in the table are those of the release's
  paths, not of the new ones.
