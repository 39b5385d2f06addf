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

The run in design.json
----------------------

Commit 32ee1b3 holds a valid job's spacing until the job ends, and both cases
pass on it. An extra bench run does not count in a release, so we moved the
requirement into ``design.json``. The two cases became one, ``short_frames``,
with one run, and the two link runs became one run, ``link``, which keeps
``design.json`` at twelve runs:

* ``+test=workload``, ``+test=link``, ``+test=disable``, ``+test=core_reset``
* ``+test=adc_reset``, ``+test=adc_reset +seed=2 +case=adc_boundary``,
  ``+test=reg_reset``, ``+test=freeze``
* ``+test=lpos``, ``+test=short_frames``, ``+test=regmap +case=speed_change``,
  ``+test=stress``

``adapt_disable`` and ``speed_slip`` stay extra bench runs, and the pending
rows for coverage and mutants are gone.

Short frames
~~~~~~~~~~~~

Each reader of ``short_frames`` replays the D burst of pattern frame 3 once
and that of pattern frame 9 twice, and the A, B and C bursts of the pattern
frame after each replayed one are dropped (``tests/cases/README.rst``, section
Short frames and the record job). Reader 0 runs at step 1.45 and reader 1 at
1.25, as before. The instrumented build outside the project gave these core
cycles, counted from the boundary that closes the frame before:

==================  =====  ========  ==============  ============  ==========
reader, pattern     step   short     first short     job done      record of
frame                      frames    frame's                       the frame
                                     boundary                      before
==================  =====  ========  ==============  ============  ==========
reader 0, frame 3   1.45   103       +298            +286          invalid
reader 0, frame 9   1.45   103, 104  +298            +286          invalid
reader 1, frame 3   1.25   102       +254            +268          invalid
reader 1, frame 9   1.25   104, 103  +260            +268          invalid
==================  =====  ========  ==============  ============  ==========

A pair of short frames also holds a single short frame at its start, so the
testbench now takes only whole runs of short frames. It requires of each
reader one single short frame and one run of exactly two, each short frame
with an invalid record and the frame before them with an invalid record too.
Run on a case without short frames (``+test=short_frames +case=link``) it
fails on both requirements of both readers::

    MISMATCH at 926794.8 ns, test short_frames: reader 0: the case holds no single frame shorter than 200 grid samples with the invalid records above
    MISMATCH at 926794.8 ns, test short_frames: reader 0: the case holds no run of 2 frames shorter than 200 grid samples with the invalid records above
    MISMATCH at 926794.8 ns, test short_frames: reader 1: the case holds no single frame shorter than 200 grid samples with the invalid records above
    MISMATCH at 926794.8 ns, test short_frames: reader 1: the case holds no run of 2 frames shorter than 200 grid samples with the invalid records above
    BENCH FAIL (4 errors)

We ran the bench of commit 3411479 on a copy of the repository outside it, with
``rtl/burst_timing.sv`` of release 1.2 (``git show 51c5ed6:rtl/burst_timing.sv``),
by ``signoff run signoff/durian_ssc.toml --only bench -j 6 --out
build/signoff/bench-rel12`` from the copy's root. Eleven runs pass and
``short_frames`` fails on the frame before reader 1's single short frame,
which is reported valid and refined::

    FAIL  bench        16 of 17 items passed, 12 s
    MISMATCH at 130344.8 ns, test short_frames: reader 1 record #1 (class 0): expected 7800100000000000, got 600010007e673333
    MISMATCH at 489294.8 ns, test short_frames: reader 1: no invalid record of frame 1, which a short frame follows
    MISMATCH at 489294.8 ns, test short_frames: reader 1: the case holds no single frame shorter than 200 grid samples with the invalid records above
    BENCH FAIL (3 errors)

With ``+seed=2`` to ``+seed=6`` it fails with the same three errors on release
1.2 and passes on the fixed design. The pair on reader 1 passes on release 1.2
for the reason given above, and reader 0 is longer than the job.

Link
~~~~

``link`` toggles ready with the two short stalls of ``link_toggle`` up to ADC
cycle 16,000, then draws it at random with the short stall and the
8,000-cycle stall of ``link_random``, 16,000 cycles later than there. The case
grew from 20,000 to 36,000 ADC cycles, and its first 20,000 cycles and 15
records of each reader regenerate unchanged. ``drop_mode`` takes the overflow
flag and the skipped records into the comparison, so it is switched on only at
the start of the long stall. Every record before it is compared exactly, as in
``link_toggle``. ``LINK_DROP`` is read as 0 at cycles 16,000 and 24,000, in
place of ``link_toggle``'s final check, and the history is compared over every
record. The run drops 2 records of each reader, as ``link_random`` did.

A copy of the testbench outside the project, whose second toggled stall runs
from 8,000 to 15,500 instead of 11,000 to 13,600, fails in the first phase, as
it must::

    MISMATCH at 389919.8 ns, test link: reader 0 record #10 (class 0): expected 4000a0008199332a, got 4600b000819e332f
    MISMATCH at 402199.5 ns, test link: read LINK_DROP after the toggled stalls at 004: expected 00000000, got 00000001

A case that ends before the long stall ends fails at the start of the run
(``+test=link +case=short_frames``) instead of waiting for the watchdog.

Pending close reports
~~~~~~~~~~~~~~~~~~~~~

The first run of the mutant check on these runs left mutant 24 (``pending_seq``
bit 7 stuck at 1 in reader 0), which the README gives to ``lpos``. On release
1.2 the 74-sample frame of ``lpos`` made its close report wait in the pending
count, because the job of the frame before waited for the first stripe after
the short frame. On the fixed design that job ends 152 core cycles after its
close report, before the short frame's close report (185 core cycles later), so
no run took the pending path. At a replay spacing of 4 the short frames of
``lpos`` are 55 and 54 grid samples long and their close reports come 14 and 18
core cycles before the job ends, on both readers. The mutant check then caught
24 by ``lpos``. At a spacing of 3 reader 0 loses the replayed stripes. The
coverage check of the first run lists the pending branch of the record engine
(``burst_timing.sv`` line 555) and the arrive and take branches of the pending
count (lines 714, 715, 718 and 721) as never reached, and that of the second
run no longer does. A close report that arrives in the cycle of a take (line
724) is still not reached.

The README also gives ``lpos`` mutant 100 (``product_time`` loaded between
grid samples), which the mutant check caught by ``lpos`` in both runs. The
same change made by hand in a copy outside the project moves the velocity of 8
of reader 0's 38 valid frames by 1, and of 9 with the old case, as the README
had.

Mutant 93 (``spacing_ready`` of reader 1 without reset, 92 in the README) is
the only survivor in the spacing logic, and no run can catch it. The value is
read only while a job runs, now also through ``spacing_held``, which needs a
valid job, and the two boundaries that come before the first close report
after a reset each clear it first. We added no test for it and gave the README
the reason with ``spacing_held``. The check caught mutant 109 in the same
logic (``spacing <= SPACING_LONGEST`` inverted, by ``reg_reset``).

Results
~~~~~~~

``signoff run signoff/durian_ssc.toml --only lock,design,bench,coverage,mutants
-j 6 --out build/signoff/fit-all`` on the files of commit 3411479, beside the
first run with ``lpos`` at a spacing of 10. The bars are 90% of lines and of
branches, 85% of the 30 mutants over all modules and 70% of the 20 in control
logic.

=====================  ==========================  ==========================
check                  ``lpos`` at spacing 10      3411479
=====================  ==========================  ==========================
lock, design           2 of 2, 14 of 14            2 of 2, 14 of 14
bench                  17 of 17, 6.9 s simulated   17 of 17, 7.0 s simulated
lines                  94.6% (1,320 of 1,396)      95.5% (1,333 of 1,396)
branches               93.2% (550 of 590)          94.1% (555 of 590)
by ``design.json``     94.6% and 93.1%             95.5% and 93.9%
mutants, all           28 of 30 (93.3%)            29 of 30 (96.7%)
mutants, control       16 of 20 (80%)              16 of 20 (80%)
survivors              24, 27; 90, 93, 94, 97      27; 90, 93, 94, 97
=====================  ==========================  ==========================

The twelve runs took 8.05 s of simulation before the merge. The new runs take
0.80 s (``link``) and 0.35 s (``short_frames``), against 0.47 s for each old
link run. The extra bench runs pass with the bench of ``fit-all``
(``adapt_disable`` 1.7 s, ``speed_slip`` 0.87 s), and ``python3 -m pytest -q
tests`` gives 27 passed. Every case regenerates to its committed bytes.

Not run
~~~~~~~

* The release draw of the mutant check, which takes more mutants. The sign-off
  command runs ``--release`` only with every check, and the layout checks are
  not part of this work. The draw here holds every mutant that the README
  names.
* Gate-level runs and the layout flow.
* The core-cycle margins above, the stretched link stall and the mutant 100
  check come from builds outside the project and are not repeated by any
  check.
