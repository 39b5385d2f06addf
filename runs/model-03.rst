model-03: the half-sample run and the lateral offset
=====================================================

These runs decided the phase detector's half-sample rule of the fifth
engineering change (``eco/05_escape_and_reissue``) and give the acquisition
figures that the integration notes state. All of them run the reference
model, which gives the design's records in every bench case.
``model/acquisition.py`` of the change's source copy makes every table
below. The figures of releases 1.5 and 1.6 come from the same script with
those releases' ``ssc_model.py``.

Cause
-----

Release 1.6 took its half-sample error at every pair of opposite decisions
in a row within a factor of two. At the usual point the A and C stripes
give no such pair, but a lateral offset whose fraction is near 0.5 puts the
B and D stripes half a grid sample from them, and each of those gives one.
The error then pulled the loop at every B and D stripe, and in the readers
that failed it ended where neither group gave the pair any more, with the
spacing outside its window. A larger level at the loop widened the band of
offsets that gave such pairs, since more samples pass ``SLICE_THR``.

Two more effects of the wide rule showed in these runs:

* The bench's Lorentzian dibit is two transitions one grid sample apart, so
  at its usual point a stripe gives two opposite samples within a quarter
  of each other (189 and -220, say, after 124). Release 1.6 moved those
  loops half a sample, to where the reset taps adapt.
* At ``STEP`` exactly 1.0 the rule moved some loops toward the NCO phase
  clamp, and 4 of 20 start phases did not acquire (1 on release 1.5).

Fix
---

A stripe sampled half a grid sample off gives two samples of about equal
size on each side of its crossing. A half-sample crossing is now a pair of
opposite decisions within a quarter of each other in size, after a sample
on the first one's side within a quarter of it. The escape error is taken
only after nine of them in a row, with no crossing of another kind between.
A burst holds at most five stripes, so a run of ten spans two bursts of
different groups, and a loop whose B and D stripes alone are half a sample
off never reaches it. The Lorentzian dibit's usual point gives no
half-sample crossing, because the sample before its pair is smaller. The
flag that holds the equalizer marks the errors taken.

Rules tried on the model before this one, with the model's constants
changed by hand for each:

* a run of six half-sample crossings within a factor of two: the slower
  tape lost acquisition at 0.15% and 0.2% (33 and 12 of 48, against 38 and
  16 on release 1.5);
* a run of 14 within a factor of two: the speed tables of release 1.5, but
  at a raised level readers lost frames to escapes between a group of
  bursts at half a sample and one at 0.4 (1,232 of 1,415 frames valid in a
  scratch run of 30 frames, against 1,320 of 1,419 on release 1.5);
* a run of ten within a quarter: the speed, phase, level and lateral tables
  of release 1.5 or better, but in one of 24 variants of ``adapt_disable``
  with the disables and enables moved by up to 8 ADC cycles reader 0's taps
  never adapted, and the design failed that case for seeds 1 and 7 (taps
  885 and 933 from the model's);
* the same with the escape kept up within a factor of 1.5 once the run is
  reached: no stuck taps in the model, but the design's taps of reader 0
  left the model's by up to 864 over seeds 1 to 24, against a tolerance of
  800. It took 327 escape errors in ``adapt_disable`` and 108 in
  ``workload``, all at the Lorentzian dibit's usual point.

With the rule as released, no bench case but ``half_sample`` takes an
escape error (287 there), so every other case gives release 1.5's loop.
``adapt_disable`` and ``disable_sweep`` write release 1.5's start taps
again, and the design's taps of reader 0 stay within 213 of the model's
over seeds 1 to 24 (tolerance 320).

Results
-------

Start phase at nominal speed, PR4 dibit, 50 readers (``--phases``)::

    release 1.5:  46 from frame 1, 2 from frame 2 (0.52-0.54), none for 0.48-0.50
    release 1.6:  50 from frame 1 (0.00-0.98)
    release 1.7:  48 from frame 1, 2 from frame 2 (0.48-0.50)

Constant lateral offset of the given fraction at nominal speed, PR4 dibit,
DC offset 14 LSB, 12 readers each, 40 frames (``--fractions``); valid
frames / readers with no five in a row / frames lost after the first five
in a row, a missing record counted as lost:

========  ====================  ====================  ====================
fraction  release 1.5           release 1.6           release 1.7
========  ====================  ====================  ====================
0.000     471 of 476 / 0 / 0    471 of 476 / 0 / 0    471 of 476 / 0 / 0
0.400     473 of 477 / 0 / 0    473 of 476 / 0 / 0    473 of 477 / 0 / 0
0.440     429 of 434 / 1 / 0    415 of 474 / 0 / 53   429 of 434 / 1 / 0
0.460     434 of 437 / 1 / 0    441 of 476 / 0 / 31   434 of 437 / 1 / 0
0.480     432 of 433 / 1 / 0    474 of 475 / 0 / 0    432 of 433 / 1 / 0
0.490     470 of 473 / 0 / 0    438 of 473 / 0 / 31   470 of 473 / 0 / 0
0.498     429 of 436 / 1 / 0    437 of 474 / 0 / 32   429 of 436 / 1 / 0
0.500     431 of 434 / 1 / 0    439 of 475 / 0 / 32   431 of 434 / 1 / 0
0.510     470 of 472 / 0 / 0    375 of 472 / 0 / 92   470 of 472 / 0 / 0
0.520     469 of 475 / 0 / 0    411 of 475 / 0 / 58   469 of 475 / 0 / 0
0.540     393 of 393 / 2 / 0    418 of 471 / 0 / 51   393 of 393 / 2 / 0
0.600     475 of 477 / 0 / 0    475 of 477 / 0 / 0    475 of 477 / 0 / 0
========  ====================  ====================  ====================

The rows for 0.25 and 0.56 are the same in the three releases. Release
1.7 gives release 1.5's figures in every row. The readers with no
five in a row settle with one group of bursts at its usual point and the
other half a grid sample off, find no frame boundary, and stay there,
since the other group ends each run of half-sample crossings. Release 1.6
moved them off that point and then lost frames elsewhere.

Two scratch runs of readers drawn more widely, with the script's reader
settings changed by hand, gave the same picture. Of 96 readers at random
fractions 0.44 to 0.56, amplitudes 236 to 290 LSB, DC offsets within 40 LSB
and noise 1.3 to 2.8 LSB, releases 1.5 and 1.7 kept every frame of 85
after acquiring and 11 never acquired; release 1.6 acquired 95 and lost
360 frames in 13 of them. Of four readers at an offset of -10.455 (236 LSB,
-36 LSB, 1.3 LSB), releases 1.5 and 1.7 found no frame in one, and in
another drifted into that point after eight valid frames and lost the
rest; release 1.6 kept every frame of all four.

Raised level (``--levels``): ``GAIN`` 40 to 140 with ``EQ_LEVEL`` at the
level that reaches the loop, ``SLICE_THR`` at reset, DC offset and lateral
motion, 48 readers, 40 frames:

=======  ==============  ================  =================
release  valid frames    no five in a row  frames lost after
=======  ==============  ================  =================
1.5      1,692 of 1,817  1                 87 in 12 readers
1.6      589 of 1,903    28                126 in 9 readers
1.7      1,707 of 1,828  1                 73 in 11 readers
=======  ==============  ================  =================

Speed error, PR4 dibit, DC offset within 40 LSB, lateral offset within 20
grid samples swinging by up to 15, 48 readers at random tape positions, 40
frames; readers with five valid frames in a row by frame 20 / latest start
of that run / readers with none by frame 40 (release 1.5 and 1.6 from
``runs/model-02.rst``):

===========  =============  =============  =============  =============  =============
speed error  1.5, faster    1.6, faster    1.7, faster    1.5, slower    1.7, slower
===========  =============  =============  =============  =============  =============
0.05%        48 / 7 / 0     48 / 4 / 0     48 / 7 / 0     48 / 4 / 0     48 / 4 / 0
0.10%        48 / 7 / 0     48 / 4 / 0     48 / 7 / 0     48 / 6 / 0     48 / 6 / 0
0.15%        45 / 12 / 0    33 / 15 / 12   45 / 12 / 0    38 / 14 / 5    38 / 14 / 5
0.20%        19 / 15 / 11   2 / 2 / 38     19 / 15 / 11   16 / 16 / 20   16 / 16 / 20
0.50%        0 / - / 48     0 / - / 48     0 / - / 48     0 / - / 48     0 / - / 48
===========  =============  =============  =============  =============  =============

On the dibit alone (``--plain``, 24 readers, faster tape) release 1.7 gives
24, 24, 14, 20 and 0, as release 1.5; release 1.6 gave 24, 24, 24, 23 and
0. ``STEP`` exactly 1.0 (``--steps``, Lorentzian dibit, 20 start phases)
misses start phase 0.55 only, as release 1.5, and every phase acquires at
1.01, 1.25, 1.5 and 2.0. At constant offsets of 10.0 to 10.75
(``--lateral``, three readers each) 69 or 70 of 71 or 72 frames are valid
at every offset on both dibits, with a position error of 1 to 45 rms.
Release 1.6 kept 56 of 71 at 10.5 on the PR4 dibit and 48 of 71 at 10.6 on
the Lorentzian dibit.

Not run: a speed error on the Lorentzian dibit, and a loop gain other than
the reset one. The design was not simulated on these stimuli, only on the
bench cases, ``lateral_half`` among them.
