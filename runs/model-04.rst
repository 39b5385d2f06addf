model-04: the spacing slip and the frame watchdog
=================================================

These runs decided the spacing slip and the frame watchdog of the sixth
engineering change (``eco/06_reissue_and_frame_checks``) and give the
acquisition figures that the integration notes state. All of them run the
reference model, which gives the design's records in every bench case.
``model/acquisition.py`` of the change's source copy makes every table
below. The release 1.7 figures of the speed, fraction and level tables are
those of ``runs/model-03.rst``, and those of ``--trap`` and
``--step-write``, which the change adds, come from the same script with
release 1.7's ``ssc_model.py``. The change's ``waveform.py`` adds the
pulse width that these readers need (``width``, 1.0 when absent, as
before).

Cause
-----

False lock. A stripe sampled half a grid sample off gives a phase error of
0, so the phase detector's error repeats every half sample. A loop about
0.2% off the tape moves the grid half a grid sample against the pattern in
each of the four gaps between bursts, which the detector does not see. The
loop then holds with a small phase error and the lock set while every
first-stripe spacing is 958 or 962 grid samples. The frame length stays
inside its window, so the slipped-frame count never clears the lock. A
reader started 0.2% off the tape stays there, and so does one whose
integrator holds an old error when ``STEP`` is written after a speed step.

Lateral trap. At a lateral offset near half a grid sample the loop can
settle with the A and C stripes at their usual point and the B and D
stripes half a grid sample off, or the reverse. On the reset taps and a
reader of 273 LSB with pulses 0.91 grid samples wide, the A and C stripes
equalize to about 190, 0, -190 and the B and D stripes to two samples of
about 80 and two of about -85, with ``EQ_LEVEL`` 256. The A and C updates
raise the gain, and the B and D updates, whose decisions are 0, lower it.
The two balance at a centre tap of about 2,850, where the B and D stripes
are no longer detected, only bursts of 5 and 4 are found, and no frame
boundary. With pulses narrower than one grid sample the half-sample
samples lie below half the level at any gain at which the A and C stripes
reach it, so no rule on the equalizer alone can find them, and the loop
has to leave that point.

Fix
---

Two first-stripe spacings of exactly 958 or 962 grid samples in a row, with
no gap, clear the lock score and step the integrator by ``STEP / 512``
toward the tape. A frame watchdog counts detector indices from the last
frame boundary, and after 2048 with a burst among them it moves the grid a
quarter of a grid sample and restores the reset taps, if the loop is
locked. A quarter of a sample puts both groups a quarter of a sample from
their usual points, where every stripe is found and the loop stays.

Rules tried before these, on the model:

* Clearing the integrator to 0 at two spacing slips: the false locks left,
  but acquisition from 0.2% fell from 19 to 11 readers by frame 20 on the
  faster tape and from 16 to 10 on the slower one, because the clear also
  interrupted loops that were pulling in.
* Stepping by the spacing error for any spacing within 952 to 968: the
  loop followed a 2% ramp over ten frames, and then a 2% step back over one
  frame left it 2% off for good. Limited to 958 and 962, the same run
  recovers.
* Holding the equalizer on every flat half-sample pair: it cannot lift
  half-sample stripes of pulses narrower than one grid sample, and it hurt
  the raised-level readers.
* A watchdog shift of half a grid sample: it only swaps which group sits
  half a sample off. A quarter shift without restoring the taps left one
  start of the 8.495 reader in the trap, shifted again every 2048 samples,
  since the low gain let the A and C stripes pull the loop back.

No bench case but ``false_lock``, ``lateral_trap`` and ``frame_checks``
takes a spacing slip step or a watchdog shift, so every other case gives
release 1.7's records.

Results
-------

Speed error, PR4 dibit, DC offset within 40 LSB, lateral offset within 20
grid samples swinging by up to 15, 48 readers at random tape positions, 40
frames; readers with five valid frames in a row by frame 20 / latest start
of that run / readers with none by frame 40:

===========  =============  =============  =============  =============
speed error  1.7, faster    1.8, faster    1.7, slower    1.8, slower
===========  =============  =============  =============  =============
0.05%        48 / 7 / 0     48 / 7 / 0     48 / 4 / 0     48 / 4 / 0
0.10%        48 / 7 / 0     48 / 7 / 0     48 / 6 / 0     48 / 6 / 0
0.15%        45 / 12 / 0    48 / 12 / 0    38 / 14 / 5    43 / 16 / 0
0.20%        19 / 15 / 11   48 / 10 / 0    16 / 16 / 20   47 / 16 / 0
0.50%        0 / - / 48     0 / - / 47     0 / - / 48     0 / - / 42
===========  =============  =============  =============  =============

On the dibit alone (``--plain``, 24 readers, faster tape) the figures are
24, 24, 14, 22 and 0 (release 1.7: 24, 24, 14, 20 and 0).

Constant lateral offset of the given fraction at nominal speed, PR4 dibit,
DC offset 14 LSB, 12 readers each, 40 frames (``--fractions``); valid
frames / readers with no five in a row / frames lost after the first five
in a row:

========  ====================  ====================
fraction  release 1.7           release 1.8
========  ====================  ====================
0.000     471 of 476 / 0 / 0    471 of 476 / 0 / 0
0.250     471 of 473 / 0 / 0    471 of 473 / 0 / 0
0.400     473 of 477 / 0 / 0    473 of 477 / 0 / 0
0.440     429 of 434 / 1 / 0    466 of 472 / 0 / 0
0.460     434 of 437 / 1 / 0    470 of 474 / 0 / 0
0.480     432 of 433 / 1 / 0    470 of 471 / 0 / 0
0.490     470 of 473 / 0 / 0    470 of 473 / 0 / 0
0.498     429 of 436 / 1 / 0    463 of 471 / 0 / 0
0.500     431 of 434 / 1 / 0    468 of 472 / 0 / 0
0.510     470 of 472 / 0 / 0    470 of 472 / 0 / 0
0.520     469 of 475 / 0 / 0    469 of 475 / 0 / 0
0.540     393 of 393 / 2 / 0    465 of 467 / 0 / 0
0.560     472 of 474 / 0 / 0    472 of 474 / 0 / 0
0.600     475 of 477 / 0 / 0    475 of 477 / 0 / 0
========  ====================  ====================

The trapped readers at constant offsets (``--trap``, every register at
reset, 40 tape positions each, 40 frames); readers with no record / with no
five valid in a row / frames lost after the first five in a row, and the
readers that the watchdog shifted:

=======  ===================  ==============  ==============  =======
lateral  pulse                release 1.7     release 1.8     shifted
=======  ===================  ==============  ==============  =======
-18.502  273 LSB, width 0.91  8 / 8 / 0       0 / 0 / 0       8
-4.474   236 LSB, width 1.04  9 / 12 / 0      0 / 0 / 0       12
8.495    256 LSB, width 1.00  1 / 2 / 7       0 / 0 / 3       3
6.505    237 LSB, width 1.07  0 / 0 / 37      0 / 0 / 4       2
=======  ===================  ==============  ==============  =======

Valid frames 1,550 of 1,563, 1,538 of 1,556, 1,559 of 1,571 and 1,563 of
1,574 (release 1.7: 1,252 of 1,265, 1,095 of 1,111, 1,457 of 1,472 and
1,520 of 1,564). The 25 readers that the watchdog shifted gave 37 to 39
records in 40 frames (38 to 41 without a shift), and a position error of
52 rms and 65 at worst after their first three frames (41 and 72 without
a shift).

Raised level (``--levels``): ``GAIN`` 40 to 140 with ``EQ_LEVEL`` at the
level that reaches the loop, ``SLICE_THR`` at reset, DC offset and lateral
motion, 48 readers, 40 frames:

=======  ==============  ================  =================
release  valid frames    no five in a row  frames lost after
=======  ==============  ================  =================
1.7      1,707 of 1,828  1                 73 in 11 readers
1.8      1,772 of 1,897  0                 52 in 13 readers
=======  ==============  ================  =================

Two more readers lose frames after acquiring, one of them the reader that
never acquired before. The losses that remain come from lock drops, since
``LOCK_THR`` at reset is small against errors that grow with the level, and
from slips while the lateral fraction crosses 0.5; a scratch run of the
issue's four raised-level readers over 40 tape positions each lost 18, 110,
6 and 45 frames.

STEP write after a 3% step at frame 8 (``--step-write``), three readers with
pulses 1.13 to 1.18 wide, 8 tape positions each, the write at frames 20 to
24; frame records after the write:

=============  ====  ========  ========  ============  ===================
step, lateral  runs  valid     records   most invalid  last invalid record
=============  ====  ========  ========  ============  ===================
1.94, 0.66     40    25 to 32  28 to 33  4             4
1.94, -13.58   40    28 to 33  28 to 33  1             1
2.06, -16.68   40    25 to 32  28 to 33  4             8
=============  ====  ========  ========  ============  ===================

Release 1.7 gave no valid frame after the write in 15 runs of the first
reader and 2 of the third (0 to 32 valid), and the second reader's figures
are the same.

``--phases`` and ``--steps`` give release 1.7's figures (two start phases
from frame 2 at 0.48 to 0.50; at ``STEP`` 1.0 start phase 0.55 misses), and
``--lateral`` gives 69 or 70 valid frames of 71 or 72 at every offset with
a position error of 1 to 45 rms.

Not run: the design on these stimuli (only on the bench cases
``false_lock``, ``lateral_trap`` and ``frame_checks``), a speed error on
the Lorentzian
dibit, and loop gains other than the reset ones. The first reader of the
false lock (+0.039% with a lateral swing of 13.6 over 60,000 to 120,000
grid samples) did not settle in a false lock on release 1.7 in 40 tape
positions, because the waveform model's lateral ripple has a fixed period
of 150,000 ADC cycles, so that reader was not reproduced.
