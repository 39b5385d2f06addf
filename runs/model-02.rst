model-02: the timing loop's half-sample point and its acquisition range
========================================================================

These runs decided the phase detector's half-sample rule of the fourth
engineering change (``eco/04_ack_and_lock``) and give the acquisition
figures that the integration notes state. All of them run the reference
model, which gives the design's records (bench case ``half_sample`` and
the bench runs). ``model/acquisition.py`` of the change's source copy makes
every table below; release 1.5's figures come from the same script on
release 1.5's ``ssc_model.py`` with the change's ``waveform.py``, which
adds the specification's PR4 dibit.

Cause
-----

With every register at reset (``STEP`` 2.0), on the PR4 dibit with 2 LSB
rms noise, a reader whose stripes fall 0.48 to 0.50 grid samples from its
first grid samples locked half a grid sample off. A stripe there gives
grid samples of about +128, +128, -128, -128, all past ``SLICE_THR``, and
the Mueller-Mueller error is 0 and stable: at an offset ``delta`` from
that point each of the three pairs gives an error that pulls back toward
it. The equalized samples sit at ``EQ_LEVEL / 2``, so the detector missed
stripes and no frame was valid. The hold for two nonzero decisions in a
row lapsed between bursts, and the taps trained on that point (to sets
such as 1002, -528, 3500, -3379, 576, -890).

Fix
---

The middle pair of such a stripe is two opposite decisions in a row of
about equal size, which isolated stripes never give at the loop's usual
point. For such a pair (both within a factor of two) the error is now the
smaller sample's size, with the sign that moves that sample onto the zero
crossing (specification, Timing loop). A pair that needs ``min >= max /
2`` leaves the usual point alone at the gains of the bench, including
reader 0 of ``stress`` at ``GAIN`` 128 once its ``SLICE_THR`` follows the
gain. Rules tried on the model before this one:

* a decision after a nonzero decision forced to 0: every start phase
  acquired, but reader 0 of ``stress`` (``GAIN`` 128, where the precursor
  passes the threshold) lost every frame;
* the usual error negated at such a pair: marginal, two of the three pairs
  still pull back (readers at 0.44 and 0.48 did not acquire);
* the pair's sum as the error: every start acquired, but a valid frame of
  ``speed_slip`` and one of ``valid_pause`` left the truth window (velocity
  12 and 7 off, against 6);
* a ratio of 3 to 4 in place of 2: the loop then cycled at the rule's edge
  in ``workload`` (244 errors taken by the rule against 35);
* the rule while locked only, or the integrator kept on the usual error:
  no better at a speed error.

An error taken by the rule also holds the equalizer for 255 samples. The
bench case ``adapt_disable`` showed why: after a disable in traffic the
loop came back off its point with the lock set and trained the taps while
it moved back, and the design's taps left the model's by up to 396.

Results
-------

Start phase at nominal speed, PR4 dibit, 50 readers
(``--phases``)::

    release 1.5:  46 from frame 1, 2 from frame 2 (0.52-0.54), none for 0.48-0.50
    release 1.6:  50 from frame 1 (0.00-0.98)

Speed error, PR4 dibit, DC offset within 40 LSB, lateral offset within
20 grid samples swinging by up to 15, 48 readers at random tape positions,
40 frames; readers with five valid frames in a row by frame 20 / latest
start of that run / readers with none by frame 40:

===========  ================  ================  ================
speed error  1.5, faster tape  1.6, faster tape  1.6, slower tape
===========  ================  ================  ================
0.05%        48 / 7 / 0        48 / 4 / 0        48 / 2 / 0
0.10%        48 / 7 / 0        48 / 4 / 0        42 / 7 / 4
0.15%        45 / 12 / 0       33 / 15 / 12      14 / 7 / 32
0.20%        19 / 15 / 11      2 / 2 / 38        2 / 9 / 45
0.50%        0 / - / 48        0 / - / 48        0 / - / 48
===========  ================  ================  ================

On the dibit alone (``--plain``, 24 readers, faster tape) release 1.6 gives
24, 24, 24, 23 and 0, with none missing by frame 40 up to 0.2%; release
1.5 gave 24, 24, 14, 20 and 0. With a slower tape release 1.5 gave 48, 48,
38, 16 and 0 of 48 with lateral motion.

The loss at 0.15% and 0.2% follows the lateral offset. Where its fraction
puts the B and D stripes about half a grid sample from the A and C
stripes, the rule acts on every B and D burst, and the integrator stays
near zero instead of reaching the speed error. At nominal speed with a
constant lateral offset (``--lateral``, three readers each, 25 frames),
release 1.6 keeps 56 of 71 frames valid at ``d`` 10.5 on the PR4 dibit and
48 of 71 at 10.6 on the Lorentzian dibit, where release 1.5 kept 69 to 70;
at the other offsets both keep 68 to 70. The position error of the valid
frames stays within 26 to 57 rms at fractional offsets in both releases
(the loop's phase correction between bursts, design review R12).

At ``STEP`` exactly 1.0 (``--steps``, Lorentzian dibit, 20 start phases)
release 1.6 misses five in a row by frame 20 for the phases 0.30 to 0.45,
where release 1.5 missed 0.55 only. The NCO phase is clamped at 0, so the
loop cannot move the grid earlier there. At 1.01, 1.25, 1.5 and 2.0 every
phase acquires in both releases.

Not run: a speed error on the Lorentzian dibit, and a loop gain other than
the reset one. The design was not simulated on these stimuli, only on the
bench cases.
