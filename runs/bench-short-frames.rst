bench-short-frames: frame records around a short frame
=======================================================

A frame's record waits for the first stripe after the boundary that closes
the frame. In ``burst_timing`` that wait is the ``spacing_ready`` flag, which
every boundary clears. When the frame after it is short enough that its own
closing boundary comes while the record job is still running, the job waits
for the first stripe after that later boundary and takes the spacing from the
short frame's first stripe instead. We added two cases that show it
(``tests/cases/README.rst``, section Short frames and the record job) and ran
them on commit 45081fd, whose ``rtl/`` is that of release 1.2 (51c5ed6).

Runs
----

* ``python3 model/gen_cases.py tests/cases/short_frame tests/cases/short_frames``,
  then ``python3 model/gen_cases.py`` for every case. The waveform change that
  lets a frame be replayed twice regenerates all 16 older cases to the same
  bytes.
* ``signoff run signoff/durian_ssc.toml --only design,bench -j 4 --out
  build/signoff/bench-all``: design 14 of 14, bench 17 of 17 (all twelve
  runs of ``design.json`` pass), 24 s in all and 10.8 s of simulation.
* The four extra runs with the bench that this run built, as in its
  ``.cmd`` files (``build/signoff/bench-all/bench/obj/bench +verilator+seed+1
  +test=short_frame +period_ns=12.5``).
* ``signoff run signoff/durian_ssc.toml --only coverage,mutants -j 4``: both
  checks stop at ``short_frame`` and read OPEN with their rows in
  ``signoff/pending`` (94 s).
* ``python3 -m pytest -q tests``: 27 passed in 14 s.

=================================  =========  =====================
run                                result     simulation
=================================  =========  =====================
``+test=short_frame``              fail       0.34 s
``+test=short_frames``             pass       0.34 s
``+test=adapt_disable``            pass       3.1 s
``+test=speed_slip``               pass       1.5 s
=================================  =========  =====================

``short_frame`` fails on both readers by the record comparison, and then by
the case's own requirement::

    MISMATCH at 130244.8 ns, test short_frame: reader 1 record #1 (class 0): expected 7800100000000000, got 600010007cd03333
    MISMATCH at 145544.8 ns, test short_frame: reader 0 record #2 (class 0): expected 5800200000000000, got 4200200082213332
    MISMATCH at 254294.8 ns, test short_frame: reader 0: no invalid record of frame 2, which a short frame follows
    MISMATCH at 254294.8 ns, test short_frame: reader 1: no invalid record of frame 1, which a short frame follows
    BENCH FAIL (6 errors)

The model reports frame 2 of reader 0 and frame 1 of reader 1 invalid, by the
spacing from their first stripe to the replayed D0 (827 and 817 grid
samples). The design reports both valid and refined, with a position and a
velocity. It fails in the same way with ``+seed=2`` to ``+seed=6``, and
``short_frames`` passes with each of them. Run on the ``short_frame`` case,
``+test=short_frames`` also fails its own requirement on reader 1 (no run of 2
frames shorter than 200 grid samples), as it must.

Cause
-----

An instrumented build of the testbench outside the project printed the
record engine's steps. The job of a valid frame takes 134 core cycles from
its close report to ``FRAME_RECORD`` and 152 until the position division has
ended and the record can leave. The close report comes 114 to 134 core
cycles (about 46 grid samples) after the boundary, so the next frame's
boundary falls inside the job when that frame is shorter than about
``46 + 76 / step`` grid samples.

==================  =====  =====  ===================  ==================
case, reader        step   short  boundary after the   record of the
                           frame  earlier boundary     frame before
==================  =====  =====  ===================  ==================
short_frame 0       1.25   103    +256 cycles, job     valid (spacing 959
                                  done at +266         to frame 4's D0)
short_frame 1       1.25   102    +256, job at +268    valid (960)
short_frames 0      1.45   103    +298, job at +286    invalid, as the
                                                       model
short_frames 1      1.25   102,   +254, job at +268    invalid (spacing of
                           104                         the two replays)
==================  =====  =====  ===================  ==================

On ``short_frames`` reader 1 the first short frame's boundary also comes
inside the job, but the stripe after it is the second replayed D0, whose
spacing lies outside the window, so the record is right for the wrong
reason. The fix belongs in ``burst_timing``: the spacing verdict must stay
with the frame whose boundary it follows. We changed no RTL.

We first tried to set the short frame's length by the replay spacing at step
2.0, where the job ends about 84 grid samples after the earlier boundary.
With the generator's jump 2 samples after each replayed stripe, a spacing of
12 lost the replayed stripes, because the jump cut the negative half of each
dibit. A trial version that jumped halfway between the stripes closed frames
of 76 to 91 samples at spacings of 11 to 16, and at 11 to 13 the design
waited past the short frame. The forward jumps of the replay had moved frame
4's D0 to 933 to 939 samples after the replayed D0, though, so the record came
out invalid either way. Only a spacing of 20 keeps that stripe at 960, so the
cases hold the spacing and set the job's length in grid samples by the step.

Model
-----

In the model, ``boundary()`` clears the verdict and a frame is finished at
the next frame start. A boundary reaches burst timing 15 grid samples after
its index and the frame start lies 64 samples after it, so the verdict would
be lost only if the next boundary came within 48 samples. The trellis keeps
stripes at least 3 samples apart, so a replayed burst closes a frame of at
least 50, and the model keeps the rule with one sample to spare.
``test_frame_before_the_shortest_frame_keeps_its_own_spacing`` drives that
case with scripted decisions and passes. It fails, as it must, when the
detector latency is set to 10, and with stripes 2 apart (47 samples, which
the detector cannot give) the frame before is judged valid. We left the model
as it was, with a comment on the margin, so no case changed.

Not run
-------

* Gate-level runs, the layout flow and a release run. ``short_frame`` and
  ``short_frames`` are extra bench runs, which the release does not count.
* Coverage and mutant figures, which stop at the failing run.
* Any change of the RTL, so no run shows the cases passing on a fixed design.
