model-01: loop, equalizer and detector on generated waveforms
=============================================================

The first specification was run end to end in the reference model on
generated reader waveforms (dibit pulses of two Lorentzian transitions,
PW50 1.5 grid samples, amplitude 300 LSB, 2 LSB rms noise) before any RTL
was simulated. Three formulas failed and were changed in the specification,
the model and the RTL.

Findings
--------

* Phase error sign. With ``e = y[k-1] s[k] - y[k] s[k-1]`` a late grid gave a
  positive error, which lengthened the step and delayed the grid further.
  The open-loop S-curve at step 2.0 had its stable points near +/-0.39 grid
  samples instead of at 0. The sign was reversed.
* LMS error sign and rounding. ``err = z - a`` climbed the error gradient, and
  the taps ran to saturation within 40,000 samples. With the sign reversed,
  the truncating shift still drifted every tap downward by half an LSB per
  update, and after about 80,000 samples all taps sat near -5,000. The error
  is now ``a - z`` and the update is rounded.
* Detector. In the gaps between bursts the PR4 target gives ``z = 0`` for any
  interleaved sequence, so the four-state detector wandered into
  ``1, 0, 1, 0`` runs and reported a stripe every second sample. At a 1%
  speed error no frame boundary was ever found. The trellis now allows a
  stripe only from state 0.

Loop gains
----------

With the fixes, ``LOOP_GAIN`` was chosen from a sweep of KP 15 to 19 and KI 8
to 12, 80,000 ADC cycles per point, counting valid frames in the last two
thirds of the run.

=================================  ===========  ===========  ===========
reader (step, speed error, d)      KP 16 KI 10  KP 17 KI 8   KP 18 KI 9
=================================  ===========  ===========  ===========
1.25, +0.05%, d = 6.0              9 of 33      44 of 44     0 of 8
1.25, +1%, d = 3.7                 30 of 46     44 of 44     44 of 44
2.0, +1%, d = 10.4                 13 of 24     27 of 27     25 of 26
3.0, -1% with 0.5% ripple, d = -7.2  13 of 18   11 of 18     14 of 18
=================================  ===========  ===========  ===========

KP 17 and KI 8 (``LOOP_GAIN`` 0x0811) were adopted, with ``SLICE_THR`` 90,
``LOCK_THR`` 192, ``EQ_LEVEL`` 256 and ``EQ_MU_SHIFT`` 10. Position then
follows the lateral offset to within a few LSB of ``(240 + d) / 480``, and
velocity the step, at every point above.

Open
----

* At step 3.0 with a 0.5% speed ripple, a third of the frames are still
  invalid after acquisition. No setting of the two shifts cured it, and a
  frequency detector would be a design change.
* Acquisition from a 1% speed error takes up to about 25 frames at step 2.0.
* The refinement by rereading was not shown to improve the position at
  integer lateral offsets, where the unrefined figure is already within 1 LSB.
