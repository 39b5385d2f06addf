Durian-SSC specification
========================

Durian-SSC is the servo channel demodulator of the tape drive controller. It
takes the two servo readers of the head, each sampled by its own 10-bit ADC at
40 MS/s, and turns the timing-based servo pattern into position records for
the track-following and tape-speed loops of the servo controller. Each reader
has its own channel. A channel resamples the reader waveform onto a spatial
grid, equalizes it, detects the servo stripes, and measures the stripe timing
into lateral position, tape velocity and longitudinal position (LPOS) words.
Both channels share one register port and one position-record link.

The block is one flat level, ``durian_ssc``, in sky130hd at an 80 MHz core
clock, about 37,000 standard cells and six SRAM macros. The ports, registers
and records are specified in the interface document (``doc/interface.rst``).
This document gives the function bit for bit, so that the reference model in
``model/`` and the RTL compute the same records from the same samples.

Conventions
-----------

* Numbers are two's complement where signed. ``a >>> k`` is an arithmetic
  shift right (rounding toward minus infinity). ``sat_N(v)`` clamps ``v`` to
  the range of an N-bit signed number. ``a mod 2^N`` is the usual wrap.
* Every intermediate value is wide enough never to wrap unless a width or a
  ``mod`` is stated.
* Grid index ``m`` counts grid samples of a channel since its core reset,
  modulo 2^16. Input index ``n`` counts input samples that reached the timing
  loop, modulo 2^16.
* A "frame" is one repetition of the servo pattern, 960 grid samples when the
  loop is locked.

Servo format
------------

The servo pattern is written as stripes. On the grid, the pattern is a binary
sequence ``b`` that is 1 at a stripe and 0 elsewhere. The reader and the
equalizer together give the dibit response of a class-IV partial-response
channel (PR4), so the ideal equalized sample is ``z = L * (b[m] - b[m-2])``
for the level ``L`` (register ``EQ_LEVEL``): a stripe shows as ``+L, 0, -L``.

A frame holds four bursts, A, B, C and D, of 5, 5, 4 and 4 stripes. Stripe
positions in grid samples from the frame origin are:

========  =======  ==========================================
burst     stripes  position of stripe ``i``
========  =======  ==========================================
A         5        ``20*i``, stripes 1 and 3 shifted by PPM
B         5        ``240 + 20*i + d``, stripes 1 and 3 shifted by PPM
C         4        ``480 + 20*i``
D         4        ``720 + 20*i + d``
========  =======  ==========================================

``d`` is the lateral offset of the reader, within +/-40 grid samples (the B
and D stripes lean the other way from A and C). PPM encodes one bit per frame
by shifting stripes 1 and 3 of bursts A and B by +3 grid samples for a 1 and
-3 for a 0.

The PPM bits form 36-bit LPOS words. A word starts with the sync pattern
``1111_1110`` (first bit first) and carries 28 data bits as seven 4-bit
symbols, none of which is ``1111``. No run of seven ones can then occur
outside a sync pattern.

Sample path
-----------

Capture and FIFO
~~~~~~~~~~~~~~~~

``adc_capture`` registers ``adcN_data`` and ``adcN_valid`` on ``clk_adc``.
A captured sample (``adcN_valid`` high at the edge) is written into the
8-entry asynchronous FIFO (``sample_fifo``) with a gap flag. The write side
drops a sample when the FIFO is full, when the channel is disabled, or while
the core side's flush level is high, and then sets the gap flag of the next
sample it writes. An edge with ``adcN_valid`` low sets the flag too, because
the ADC samples at every edge and a pause is lost tape (engineering change
``02_valid_pause``). The first sample after ``rst_adc_n`` also carries the
gap flag.

The read side, on ``clk_core``, delivers at most one sample every second
core cycle. The timing loop relies on this spacing (see below). The read
side is flushed (emptied, with the next sample flagged as a gap) when the
channel is enabled, and while ``rst_adc_n`` is asserted as seen through its
synchronizer.

Input conditioning
~~~~~~~~~~~~~~~~~~

For each input sample ``x`` (10-bit signed) the conditioner keeps a DC
estimate ``D`` (signed, 22 bits, 10 fractional bits, reset to 0)::

    off  = dc_mode ? OFFSET : (D >>> 10)
    v    = sat_10(x - off)
    g    = sat_12((v * GAIN) >>> 5)            GAIN is unsigned, 1.0 = 32
    D    = D + (((x << 10) - D) >>> DC_SHIFT)  only if DC_SHIFT != 0

``off`` uses ``D`` before that sample's update. ``g`` (12-bit signed) goes to
the timing loop with the sample's gap flag.

Timing loop
~~~~~~~~~~~

The loop resamples the conditioned samples ``g[n]`` onto the grid. Its state
is the phase ``P`` (unsigned, 32 bits, 29 fractional bits, in input samples,
reset to 0), the integrator ``I`` (signed, 32 bits, same scale) and the kick
``K`` (signed, 32 bits, same scale).

For each input sample ``n``, with the window ``x0 = g[n-3]``, ``x1 = g[n-2]``,
``x2 = g[n-1]``, ``x3 = g[n]`` (samples before the reset count as 0)::

    emit  = P < 2^29
    S     = clamp(STEP + I[n-4], 2^29, 2^31 - 1)
    P     = clamp(P - 2^29 + (emit ? S : 0) + K[n-4], 0, 2^32 - 1)

``I[n-4]`` and ``K[n-4]`` are the loop filter's values after input sample
``n-4`` (0 before the reset). The NCO phase update is a single-cycle loop,
and the filter output that reaches it is exactly four input samples old,
which at one sample every two cycles is 8 core cycles.

When ``emit`` is true, sample ``n`` produces a grid sample at the fraction
``mu = P[28:19]`` (10 bits, before the update) between ``x1`` and ``x2``.
Because the step is at least 1.0 there is at most one grid sample per input
sample. The interpolator is a cubic (Catmull-Rom) Farrow structure::

    C3 = -x0 + 3*x1 - 3*x2 + x3
    C2 = 2*x0 - 5*x1 + 4*x2 - x3
    C1 = x2 - x0
    C0 = 2*x1
    h1 = ((C3 * mu) >>> 10) + C2
    h2 = ((h1 * mu) >>> 10) + C1
    h3 = ((h2 * mu) >>> 10) + C0
    y  = sat_12(h3 >>> 1)

The grid sample carries ``y``, the time stamp ``t = {n[15:0], mu}`` (26
bits), the gap flag (set if any input sample since the previous grid sample,
this one included, had its gap flag) and the lock flag below.

The phase detector slices each grid sample ``y[k]`` (``k`` counts grid
samples) into ``s[k] = +1`` if ``y >= SLICE_THR``, ``-1`` if
``y <= -SLICE_THR``, else 0, and forms the decision-directed
(Mueller-Mueller) error::

    e[k]  = y[k] * s[k-1] - y[k-1] * s[k]
    valid = s[k] != 0 or s[k-1] != 0

A stripe sampled half a grid sample off its usual point gives two samples
of about equal size on each side of its zero crossing, as ``+128, +128,
-128, -128`` for the PR4 dibit below. There the error above is 0 and
stable, so the loop could lock half a sample off. Grid sample ``k`` is a
half-sample crossing when::

    s[k] = -s[k-1] != 0 and s[k-2] = s[k-1]
    5 * min(|y[k-1]|, |y[k]|)   >= 4 * max(|y[k-1]|, |y[k]|)
    5 * min(|y[k-2]|, |y[k-1]|) >= 4 * max(|y[k-2]|, |y[k-1]|)

that is, two opposite decisions in a row within a quarter of each other in
size, after a sample on the first one's side within a quarter of it. Grid
sample ``k`` is a crossing of another kind when ``s[k] != 0`` and either
``s[k-1] = -s[k]`` or ``s[k-1] = 0`` and ``s[k-2] = -s[k]``. A run counter
``R`` (0 to 9, reset 0) counts half-sample crossings in a row. A
half-sample crossing with ``R = 9`` takes the escape error::

    e[k] = |y[k]| >= |y[k-1]| ? |y[k-1]| : -|y[k]|

which moves the smaller sample onto the crossing, that is, toward the
nearer usual point, and leaves ``R`` at 9. Any other half-sample crossing
adds 1 to ``R``, and a crossing of another kind sets it to 0. The lateral
position moves the B and D stripes against the A and C stripes and can put
them alone half a grid sample off. A burst holds at most five stripes, so
such a run then ends at every A and C burst, and only a loop whose stripes
all sit half a sample off is moved. The grid sample carries the escape
error as its escape flag, which holds the equalizer (section Equalizer).
The usual point of the Lorentzian dibit of the bench's waveform gives two
opposite samples of about equal size too, but the samples before them are
smaller, so it gives no half-sample crossing.

The loop filter updates once for every input sample ``n``. If
``loop_enable`` is set and ``n`` produced grid sample ``k`` with ``valid``::

    I[n] = sat_32(I[n-1] + D + (e << KI))
    K[n] = clamp(e << KP, -2^27, 2^27) + Q

If ``loop_enable`` is set and ``n`` gave no valid error, ``I[n] = I[n-1]``
and ``K[n] = Q``. While ``loop_enable`` is 0, ``I[n] = 0`` and ``K[n] = 0``
for every input sample, so clearing and setting it with no sample processed
between leaves ``I`` as it was. ``KP`` and ``KI`` are shifts from
``LOOP_GAIN``. ``D`` is the frequency step of a spacing slip and ``Q`` the
grid shift of the frame watchdog (both section Burst timing), and both are
0 otherwise. A frequency step is taken at the first valid error from the
clear that comes with it, and a grid shift at grid sample ``W + 4``, where
``W`` is the watchdog's index, whether its error is valid or not.

The lock detector keeps a score (0 to 63, reset 0). For each valid error, the
score rises by 1 if ``|e| < LOCK_THR`` and falls by 4 (not below 0)
otherwise. Lock is set when the score reaches 48 and cleared when it falls
below 16. The lock flag of a grid sample is the lock state after that
sample's error. The frame-length check and the spacing slip (section Burst
timing) can also clear the score. It then reads 0, and lock is clear,
before the error of grid sample ``F + 4``, where ``F`` is the first sample
of the next frame.

Timing-loop budget. The loop from the interpolator's window to the NCO
phase that selects the next window is 8 cycles at most. We plan 7:

=====  ==============================================================
cycle  work
=====  ==============================================================
1      window registered, basis sums ``C0`` to ``C3``
2-4    the three Horner steps, one multiply-add each
5      slicer and phase error
6      loop filter, integral and proportional paths
7      NCO accumulation (new ``emit`` and ``mu``)
=====  ==============================================================

Equalizer
~~~~~~~~~

The equalizer is an ``EQ_TAPS``-tap FIR on grid samples with decision-directed
LMS adaptation. Taps ``w[i]`` are signed 16-bit with 12 fractional bits. With
``c = (EQ_TAPS - 1) / 2`` rounded down, every tap resets to 0 except
``w[c] = 4096``. For grid sample ``m`` with input ``y[m]``::

    z[m]   = sat_16((sum over i of w[i] * y[m-i]) >>> 12)
    a[m]   = z > (EQ_LEVEL >> 1) ? EQ_LEVEL : z < -(EQ_LEVEL >> 1) ? -EQ_LEVEL : 0
    err[m] = sat_16(a[m] - z[m])

and then, if ``adapt_enable`` and the adaptation is not held (below), every
tap moves by the error of four samples earlier::

    w[i] = sat_16(w[i] + ((err[m-4] * y[m-4-i] + r) >>> EQ_MU_SHIFT))

with ``r = 2^(EQ_MU_SHIFT-1)`` (0 when ``EQ_MU_SHIFT`` is 0), so that
``z[m+1]`` uses the taps after this update. The update is rounded
rather than truncated, because a truncated update drifts every tap downward
by half an LSB per sample. Samples and errors before
the reset count as 0.

Adaptation hold. A grid sample is a fault if it carries the gap flag, if its
lock flag is clear, if its escape flag is set, or if it and the sample
before both exceed half the level in magnitude. For every level from 1 up, that is two nonzero
decisions in a row. A fault holds the taps for the next 255 samples::

    fault[m] = gap[m] or not lock[m] or escape[m]
               or (|z[m]| > (EQ_LEVEL >> 1) and |z[m-1]| > (EQ_LEVEL >> 1))
    hold[m]  = fault[m] ? 255 : max(hold[m-1] - 1, 0)

The update at sample ``m`` is made only if ``hold[m-3]`` is 0. Samples
before the reset count as faults, with ``z = 0``. At the frame watchdog's
grid shift (section Burst timing), if ``adapt_enable`` is set, the taps take
their reset values in place of the update at sample ``W``, so ``z[W+1]`` is
the first sample equalized with them.

The hold exists because a decision-directed update is only as good as its
decisions. After a gap or a phase jump the loop is away from its usual
point for a while with the lock flag set. Half a grid sample off, the
equalized samples of a stripe give two nonzero decisions in a row, which
isolated stripes never give, and the loop may take its escape error
there. Updates on such decisions drove the taps to a set that
gives exactly that pair, and from which they did not return once the loop
was back. In the directed run of repeated disables, reader 0 then found
few frames, and those it found were invalid. The 255 samples outlast the
longest stretch without a stripe inside a frame (240 samples between
bursts), so a loop that stays off its point keeps the taps held from one
burst to the next. The taps also stay where they are while the loop
acquires, for 255 samples after a gap and for 255 samples after an escape
error. Without the escape flag's hold, a reader that comes back from a
disable in traffic half a sample off would train its taps on the decisions
taken while the loop moves back.

The equalized sample ``z[m]`` keeps the lock, gap and
time stamp of its grid sample. The taps adapt one grid sample at a time, so
the pipeline advances with the grid-sample strobe, not every core cycle.

Detector
~~~~~~~~

``ml_detector`` is a four-state Viterbi detector for the PR4 target with a
register-exchange path memory of 16 bits. The state after sample ``m`` is
``2*b[m] + b[m-1]``. Each state ``u`` has a metric ``M[u]`` (unsigned,
saturating at 2^20 - 1) and a survivor ``R[u]`` (16 bits), all reset to 0.

Stripes are isolated (at least 17 grid samples apart), so the trellis
allows ``b = 1`` only from state 0. This removes the interleaved sequences
(``1, 0, 1, 0``) that the PR4 target cannot tell from silence in the long
gaps between bursts. For each equalized sample ``z[m]`` and each new state
``u' = 2*b + p``, the two predecessors are ``u = 2*p + q`` for ``q`` in 0
and 1::

    cand[q] = M[2*p + q] + |z[m] - EQ_LEVEL * (b - q)|
    cand[q] = 2^20 - 1                  if b = 1 and (p = 1 or q = 1)
    q*      = 0 if cand[0] <= cand[1] else 1
    M'[u']  = cand[q*]
    R'[u']  = {R[2*p + q*][14:0], b}

Every candidate saturates at 2^20 - 1. The metrics are then normalized by
subtracting their minimum. The decision
for sample ``m-15`` is bit 15 of ``R'`` of the lowest-numbered state whose
normalized metric is 0. A stripe is detected at index ``p`` when the decision
for ``p`` is 1 and the decision for ``p-1`` is 0.

Burst timing
~~~~~~~~~~~~

``burst_timing`` groups stripes into bursts, bursts into frames, and frames
into records. Stripe indices are detector indices (equal to grid indices).

* A burst opens at a stripe when no burst is open, and ends 40 grid samples
  after its last stripe with no further stripe. Its size is its stripe count.
* A burst of size 4 that ends right after another burst of size 4 marks a
  frame boundary at the index ``j_b`` where it ends. The next frame's first
  stored sample is ``F = j_b + 64`` (mod 2^16). The frames before the first
  boundary produce nothing.
* A frame's stripes are those detected after one boundary and up to the
  next. Its format is correct when its bursts have exactly 5, 5, 4 and 4
  stripes (A0 to A4, B0 to B4, C0 to C3, D0 to D3).

A frame ``f`` runs from ``F[f]`` to ``F[f+1]``, and its sequence number is
the count of boundaries before its opening boundary, modulo 2^12 (the first
frame is 0).
The frame is invalid if its format is not correct, or if any of its samples
``m`` in ``[F[f], F[f+1])`` has the lock flag clear or the gap flag set, or
if the spacing ``S = A0[f+1] - A0[f]`` from its first stripe to the next
frame's first stripe lies outside 959 to 961 grid samples, or if its length
``L = F[f+1] - F[f]`` lies outside 955 to 965 grid samples (both below). The
length window also covers a frame of more than 1024 samples. The first
stripe of a frame is the first one detected after its opening boundary,
which is ``A0`` when the format is correct. It is also invalid if sample
``F[f+1]``, the first of the next frame, has the gap flag set, because the
frame's period ends at that sample's time stamp and a gap just before it
shortens the period. A gap flag therefore invalidates the frame that holds
the flagged sample, and also the frame before when the flagged sample is the
first of its frame. A gap before the first stripe of a frame shortens the
spacing ``S`` of the frame before, so a gap flag on any sample from
``F[f+1]`` up to and including ``A0[f+1]`` makes frame ``f`` invalid as
well.

Stripe spacing. The loop holds the grid to the pattern, so the first
stripes of two consecutive frames lie 960 grid samples apart on the tape.
Bursts A and C do not move with the lateral offset ``d``, so neither does
``S``. A stripe index is the stripe's position rounded onto the grid, which
adds less than one sample to the difference of two indices. At a constant
speed error the integrator carries the error and the phase error does not
grow, and during a speed ramp that the loop follows its phase lag changes
by less than half a grid sample within a frame. So ``S`` of a locked loop
lies within ``960 +/- 1.5``, and the window is 959 to 961. A loop that does
not follow a speed change slips whole grid samples in the long stretches
without stripes, and each slip between the two first stripes changes ``S``
by one. One slip between bursts A and B moves ``position`` by about 68 of
65,536. Because ``S`` needs the next frame's first stripe, about 76 grid
samples after ``F[f+1]``, the record of a frame that is otherwise valid
waits for that stripe. A frame that is invalid for another reason is
reported at once.

Record spacing rule. The record of frame ``f`` is judged by exactly one
spacing, ``S = A0[f+1] - A0[f]``, where ``A0[f+1]`` is the first stripe
detected after the boundary that closes frame ``f``. The record leaves
when its job is done and that stripe has been detected, whichever comes
later. Nothing detected after ``A0[f+1]`` changes it. In particular, when
frame ``f+1`` is shorter than the record job, so that its own closing
boundary and the first stripe after it come while the record of frame
``f`` is still being made, the record still uses ``A0[f+1]``. Frame
``f+1`` itself is then invalid by its length, and its record follows. A
record that has waited 16,383 enabled core cycles from the start of its
job's last division (the position) is made invalid, so that a reader whose
samples stop still reports the last frame that it closed.

The window passes a single slip that the index rounding hides. The model
gives these frames, with the velocity of the record and of the tape:

===============================  ===  ===  =====================
run                              S    L    velocity, record/tape
===============================  ===  ===  =====================
ramp from step 2.0 to 2.06,      961  961  8,191 / 8,182
reader 0, frame 4
ramp from step 2.0 to 1.96,      959  959  8,193 / 8,204
reader 1, frame 4
===============================  ===  ===  =====================

The next frame of each slips further and is invalid. The model's runs of
``workload`` (step 1.2506 with speed ripple) give ``S`` of 959 to 961 and
those of ``speed_change`` 960 in every frame.

Frame length. ``L`` moves with the lateral offset, because each frame start
lies 104 samples after the last D stripe, so the length changes by the
change of ``d`` between the two D bursts. At the largest lateral motion that
the bench uses (+/-40 grid samples at its ripple period) ``d`` moves by up
to 3.2 grid samples per frame, and with the rounding of the two indices
``L`` stays within ``960 +/- 5``, so the window is 955 to 965. The model's
lateral run of that size gives 956 to 964 with every frame inside the
spacing window. ``L`` catches a frame whose start a gap has moved, a frame
longer than the frame store, and the frames of a loop that keeps slipping.

A frame that holds a gap flag (its own, or that of the sample that ends
it) is short by the lost samples and is invalid anyway, so it is not
counted as slipped. Three slipped frames in a row, outside the window and
without a gap, clear the lock score. This count uses ``L``, so a clear
lands before the error of grid sample ``F + 4`` as above. One gap or phase jump leaves at most
one such frame (the one whose start it moved), so only a loop that keeps
slipping reaches three. The count starts again at 0 after the clear and
after any other frame. The lock then falls for the loop to acquire again
(at least 48 valid errors), and the filter keeps its state.

Spacing slip. A loop whose frequency is about 0.2% off the tape moves the
grid about half a grid sample against the pattern in each of the four gaps
between bursts. The phase error does not see a shift of half a sample,
because a stripe sampled half a grid sample off gives an error of 0 too
(section Timing loop), so the loop settles there with a small phase error
and the lock set, while the first stripes drift by two grid samples a frame
and every frame fails the spacing window. ``L`` stays inside its window, so
the frame-length count does not see it either. A first-stripe spacing ``S``
of exactly 958 or 962 grid samples, with no gap flag from the boundary
before the stripe up to the stripe, is a spacing slip. At each frame close
the spacing of the frame before is judged, since its first stripe comes
after that frame closed, and it counts only if that frame holds no gap
flag. The first close after a reset counts none. Two spacing slips in a row
clear the lock score as a slipped-frame clear does, set the relock wait,
and step the integrator by::

    D = ((S - 960) * STEP) >>> 10

that is, ``STEP / 512`` up for 962 and down for 958, with ``S`` the
second slip's spacing and ``STEP`` as it is at the clear. The count starts
again after the clear and after any close that does not count. A loop that
tracks the tape gives 959 to 961, a slip of one sample gives 959 or 961,
and a loop that does not follow a large speed change gives spacings well
outside 958 to 962, so neither is stepped. A step of ``STEP / 512`` is
about 0.2% of the frequency, the offset of the slip, and from the tracking
range the loop acquires as from reset.

Frame watchdog. A lateral offset near half a grid sample can hold the loop
with one group of bursts at its usual point and the other half a grid
sample off. The half-sample samples of that group (as ``+0.5, +0.5, -0.5,
-0.5`` of the level for the PR4 dibit) lie at the detector's threshold,
their decisions are 0, and the equalizer's updates on them lower its gain
until the group is no longer found (below the threshold at any gain for
pulses narrower than one grid sample). Only the A and C bursts are then
found, and no frame boundary. The watchdog counts detector indices from
the last frame boundary, and after 2048 of them (more than two frames)
with at least one burst ended since the boundary or the last count, it
names the index ``W = p + 64``, where ``p`` is the index of the 2048th. If
the lock flag of grid sample ``W`` is set, the grid moves a quarter of a
grid sample later (``Q = STEP >> 2`` in the kick of grid sample ``W + 4``,
section Timing loop) and the equalizer's taps take their reset values
(section Equalizer). The count then starts again, with or without a shift.
A quarter of a sample puts both groups a quarter of a sample from their
usual points, where every stripe is found, and the loop keeps both there.

Lock bit after a clear. The score of a loop that keeps slipping recovers
within a frame, because its phase error is small between slips. The lock
bit of ``STATUS`` and ``CH_STATUS`` is therefore the lock state masked by a
relock wait. The clear sets the wait, and it ends at the close of the
second frame in a row that lies inside the window and holds no gap. A frame
outside the window or with a gap starts the count again. The lock flag of
the grid samples is not masked, so frame validity and the equalizer hold
follow the score alone. A spacing slip clear sets the wait as well.

PPM bit. From the stripe indices of a frame with correct format::

    e   = (A1 - A0) + (A3 - A2) + (B1 - B0) + (B3 - B2) - 80
    ppm = e > 0

Stripe refinement. For each of the six timing stripes A0, A2, B0, B2, C0 and
C2, at local index ``j = p - F[f]``, the frame's stored samples
``z[j-1], z[j], z[j+1]`` give::

    num = z[j+1] - z[j-1]
    den = z[j-1] + z[j] + z[j+1]
    frac = den <= 0 ? 0 : sign(num) * min(128, floor(|num| * 256 / den))

and the refined time ``T = (j << 8) + frac``. An unrefined frame uses
``frac = 0`` for every stripe. A frame is refined only if it is valid, the
freeze bit is clear when its record is made, a frame buffer holds it (its tag
equals the frame's sequence number), every timing stripe has ``1 <= j`` and
``j + 1 < 1024``, and the rereading ends before the frame after it has ended
(``late``).

Position and velocity::

    NAB      = (TB0 - TA0) + (TB2 - TA2)
    NAC      = (TC0 - TA0) + (TC2 - TA2)
    position = min(65535, floor(NAB * 65536 / NAC))      0 if NAB < 0 or NAC <= 0
    period   = ((t[F[f+1]] - t[F[f]]) mod 2^26) >> 4     time stamps of those samples
    L        = F[f+1] - F[f]                             grid samples of the frame
    velocity = min(65535, floor(L * 2^20 / period))      0 if period is 0

``position`` is the ratio of the A-B to the A-C interval (0.5 at the centre
line, 16 fractional bits). ``velocity`` is grid samples per input sample with
14 fractional bits, proportional to tape speed. An invalid frame reports
``ppm``, ``position`` and ``velocity`` as 0.

The two measurements use different time bases on purpose. The intervals of
``position`` are counted on the grid, which the loop holds to the pattern,
so they are distances along the tape and their ratio does not move when the
tape speed changes, even within a frame. The ``period`` of ``velocity`` is
taken from the time stamps, which count input samples and therefore real
time. When the tape slows until the loop settles at step 2.1, a frame is
still 960 grid samples, its period grows from 1,920 to 2,016 input samples,
and ``velocity`` falls from 8192 to 7801. Note that a phase correction of
the loop between two bursts moves the grid under them and enters
``position`` directly: half a grid sample between bursts A and B moves it by
about 34 of 65,536.

``L`` is counted rather than taken as 960 because a frame start is placed
64 samples after the last D burst, so it moves with the reader's lateral
offset, and a gap in those samples places it later on the tape. The frame
then spans fewer or more grid samples than a pattern repeat, and the rate
over the samples that it does span stays exact. Within the length window
this is worth up to 0.5% of velocity, and a frame moved further is invalid.

LPOS words. Each valid frame shifts its PPM bit into a 36-bit register.
After a sync pattern the next 28 bits complete a word, which is emitted as an
LPOS record, and the search for the next sync starts again. An invalid frame
aborts a word in progress and clears the register, and the next word starts
at the next sync.

The divider. One sequential divider per channel computes every quotient
above (a 36-bit dividend by a 20-bit divisor, 16-bit saturating quotient).

Frame buffer
~~~~~~~~~~~~

Each channel has two 512x32 SRAMs used as ping-pong frame stores. Equalized
samples are packed two to a word, sample ``2w`` in bits [15:0] and ``2w+1``
in bits [31:16] of word ``w``, and a word is written once its second sample
arrives (at most every other cycle). At each frame start ``F`` that it
stores, the writer moves to the other SRAM and sets its tag to the new
frame's sequence number. The first frame stored after a core reset goes to
SRAM 0 (windows 0x400 and 0x800). If the freeze bit is set at a frame start,
that frame and the following ones are not stored, and both SRAMs keep their
contents and tags. Storage resumes at the first frame start after freeze is
cleared. The first frame stored after freeze therefore goes to the SRAM
that does not hold the last stored frame. A frame longer than 1024 samples
stops being stored at 1024.

Port 0 of each SRAM serves, in priority order, the frame write, a register
port read, and the rereading of ``burst_timing``. Read data arrives after the
falling edge and is registered at the next rising edge.

Records
~~~~~~~

A channel makes one frame record per frame (after the frame has ended and,
if refined, been reread) and one LPOS record per completed word, after the
frame record that completed it. Every record is written into the channel's
256x32 history ring (two words a record, 128 records) and offered to the link
queue. Formats are in the interface document.

Each channel's link queue holds 4 records besides the one held on
``pos_data``. When it is full, the new record is dropped, counted in
``LINK_DROPn``, and the next record that enters the queue carries the
overflow flag. The link takes records from the two queues
round-robin and holds each on ``pos_data`` until it is taken.

Throughput
----------

The FIFO read side delivers at most one sample every second core cycle
(section Capture and FIFO), which is exactly the nominal rate. An ADC clock
faster than half the core clock therefore fills the FIFO, and from then on
the write side drops a sample, and flags the next one as a gap, each time
the ADC gains one more sample on the read side. The bench measures accepted
samples per channel per 1000 core cycles over at least 40,000 cycles (at
least 499).

Clocks, resets and modes
------------------------

=============  ========  ==============================================
clock          period    drives
=============  ========  ==============================================
``clk_core``   12.5 ns   both channels, register file, link
``clk_adc``    25 ns     capture registers and FIFO write sides
``clk_reg``    40 ns     register-port side of ``reg_bridge``
=============  ========  ==============================================

The three clocks are asynchronous. Every crossing uses a two-flop
synchronizer (``sync_2ff``) or is qualified by one (FIFO words, register-port
address and data), and is bounded by one core period (12.5 ns).

Each reset is asserted asynchronously and released through a synchronizer in
its own domain. In another domain it acts as a level through a synchronizer.
A flop whose value is sampled by flops outside its reset must change only at
its clock's edges, or an assertion near the sampling edge leaves those flops
with a mix of old and cleared bits. Such flops (the bridge's core and port
sides, the register file's access sequence, the capture registers and the
FIFO write sides) therefore clear on a copy of their reset taken through two
flops of their own clock, two or three edges after the assertion and two
after the release. The ADC reset level falls only once that copy is
released.

* ``rst_core_n`` clears both channels, the register file and the link, and
  drops ``pos_valid``. The FIFO write sides see it as a flush and drop
  samples. A register access is held off during the reset and carried out
  afterwards. An access that the bridge issued before the reset and that the
  register file or a memory lost with it is issued again once the reset
  ends, so it is acknowledged once, with the data of the later read. The
  bridge sees the reset two edges late and until one edge past the release,
  and cannot tell for three cycles after an issue whether the register file
  took the access, so it judges the access then. It keeps every view of the
  reset from the issue on, because a ``rst_core_n`` pulse shorter than a
  core period shows for only those three cycles when the issue falls on the
  edge before them, while the register file's access sequence drops the
  access. An
  answer that the register file takes as the reset asserts can hold a mix of
  old and cleared bits, and the reset reaches the bridge only two edges
  later, so the bridge holds every answer for two core cycles before it
  acknowledges it, and treats it as lost if the reset shows meanwhile.
* ``rst_adc_n`` resets the capture registers and FIFO write sides. The core
  sides empty both FIFOs and flag the next sample as a gap. The gap flag
  travels with that sample, so the frame that holds it is invalid (with the
  frame before, if the flagged sample opens its frame), however far the
  earlier samples have gone down the pipeline. The loops keep their state.
* ``rst_reg_n`` resets ``reg_bridge``. Its core side clears two or three
  ``clk_core`` edges after the assertion, so an access whose request was
  already synchronized can still be issued in between, from request
  registers that the reset leaves alone. ``reg_ack`` and ``reg_rdata`` clear
  at once. The request registers (direction,
  address and write data) on both sides have no reset and change only when
  a request is taken, so a reset never alters an access that the core has
  already taken. A write that the register file has taken is carried out as
  requested, one that the reset cuts before that is not carried out, and a
  write already carried out stays done. The two sides leave the reset at
  different times, so neither carries out an access twice. After the core
  side clears, its request synchronizer reads high, and it issues nothing
  until it has seen the request low, which the register side's clear
  ensures. The register side takes no request while ``reg_rst_n`` is low
  ahead of its own clear, since it would clear that request and take it
  again.

In scan shift (mode ``shift``) every clock runs at 50 ns with ``scan_en`` and
``test_mode`` high. There are 10 chains: 8 on ``clk_core``, one on
``clk_adc`` and one on ``clk_reg``. ``test_mode`` bypasses the reset
synchronizers and holds every SRAM chip select inactive.

Clock gating uses ``sky130_fd_sc_hd__sdlclkp`` cells behind ``clock_gate``,
test enable on ``scan_en``. A channel's disable gates ``input_conditioner``
to ``burst_timing``. The FIFO read side, frame buffer, history, SRAM wrappers
and channel registers stay on the ungated clock. No flop is behind two gates.

A disable can fall in any cycle, so every strobe between the gated and the
ungated units is taken exactly once:

* Inside the gated units every strobe is a flop of the gated clock, the
  conditioner's valid pipeline and the equalized-sample strobe included, so
  a stopped clock holds it until the next unit's gated edge takes it.
* From the gated units (equalized sample, frame start, reread request), the
  frame buffer takes a strobe only in a cycle that follows a gated clock
  edge, and the history takes a record only on the rising edge of its
  valid. A strobe that the stopped clock holds high is therefore taken once.
* Into the gated units, the frame buffer holds its close report and its
  buffer-reuse strobe until a cycle in which the gated clock runs, so the
  record of a frame that closes as the channel is disabled is made after the
  re-enable.
* A FIFO sample that arrives as the clock stops is held, and the
  conditioner takes it at its first gated edge after the re-enable, ahead
  of the sample that carries the gap flag that the re-enable sets. A reread
  word that arrives while the clock is stopped is asked for again three
  cycles after the grant.

Floorplan
---------

The floorplan follows the data flow: samples enter on the west edge, the
SRAM rows hold the frame stores and histories, the channel logic lies east
of them, and records leave on the east edge. Until RTL freeze the outline
comes from the planned figures below, and it is fixed at freeze from the
synthesized area.

========================================  ==================
item                                      area (um2)
========================================  ==================
four frame SRAMs, 416.54 x 683.1 turned   1,138,162
two history SRAMs, 397.5 x 479.78 turned  381,426
standard cells after scan, planned        470,000
taps                                      30,000
total                                     2,019,588
core at 46% starting utilization          4,390,000
========================================  ==================

A 3:2 die of width ``1.5 H`` with the core inset 10 um on each side gives
``(1.5 H - 20) (H - 20) = 4.39 mm2``, so ``H = 1,727 um`` and the die is
about 2,591 x 1,727 um (core about 2,571 x 1,707 um).

Each row holds, from the west edge, frame SRAM 0 (pins east), a 120 um
access channel, frame SRAM 1 (pins west), a 60 um channel and the history
SRAM (pins east), ending about 1,440 um into the core. Reader 1's row lies
along the north edge and reader 0's along the south edge as its mirror
image. The band between the rows is 1,729.92 - 2 x (683.1 + 26.32) = 311 um
high under the frame SRAMs and 1,729.92 - 2 x (479.78 + 26.32) = 718 um
under the histories. The channel logic fills the region east of the rows,
about 1,170 um wide, reader 1 in the north half and reader 0 in the south
half.

The SRAMs are turned a quarter so that their port-0 pins form one column on
a vertical edge. Every fifth met4 track (4.6 um apart) is reserved, and each
macro is placed so that its pin column and the met4 stubs that reach it lie
in a gap between two reserved tracks.

The met3 tracks keep their 0.68 um pitch but lie on met1 tracks, at an
offset of 0.17 um where the layer's default is 0.34 um. A via stack from a
cell pin then reaches met3 without a met2 jog, which the clock trunk rule
needs at the trunk's pins (see Clock tree).

Port 1 of every SRAM is tied inactive (clock and select high, address
zero), and its pins lie on the other three
edges of the turned macro:

=====================  =====================  ==================  =====
edge                   frame SRAM             history SRAM        layer
=====================  =====================  ==================  =====
far vertical edge      ``clk1``,              ``clk1``,           met4
                       ``addr1[1:0]``         ``addr1[0]``
along the core edge    ``csb1``,              ``csb1``,           met3
                       ``addr1[6:2]``         ``addr1[3:1]``
port-0 edge, core end  ``addr1[8:7]``         ``addr1[7:4]``      met4
=====================  =====================  ==================  =====

The clock is held high, not low, because port 1 loads its select register
from ``csb1`` only on a clock edge, which a tied clock never gives, so the
register keeps its power-up state. The port gates its word-line and sense
enables with the inverted clock: a high clock holds both off whatever the
register holds, whereas with a low clock ``wl_en`` and ``s_en`` rise to VDD
whenever the register powers up selected. ``make sram-port1`` shows both
from the kit's SPICE netlist of each macro: it simulates the port-1 control
at the tt, ss and ff corners with the register set to either state, passes
only if both enables stay below 0.1 VDD with the wrappers' ties, and requires
the same check to fail with ``clk1`` low.

Each group of port-1 pins on one edge and at one level gets a tie cell of its own, placed
just outside the 10 um halo facing the group, and its net is kept from
repair (30 tie cells). A tie cell needs a row beside its group, so no macro
is flush with a core edge that faces port-1 pins:

* Each row lies 26.32 um from its north or south core edge: the 10 um halo
  and six placement rows of 2.72 um, 16.32 um, no less than the 14 um that
  rows beside a macro need.
* Frame SRAM 0 lies 26.2 um from the west core edge, which leaves rows of
  16.2 um beside its halo. Rows narrower than 14 um beside a macro get no
  tap.

The far-edge met4 pins are reached by a met3 stub and a via at the macro
edge, because the macro's met3 obstruction 0.62 um inside the edge leaves no
room for the via further in. The via's met4 landing (0.33 um) must be clear
of the reserved tracks, whether it sits on the pin or straddles the edge.
The two edges of a frame SRAM are 416.54 um apart, 2.54 um more than a whole
number of gaps, so the column with its 1.5 um stubs and the far-edge
landings can both be clear only within a window of about 0.25 um. The
floorplan takes the shift with the widest margin in that window:

==============  =========================  ==============
macro           shift from the row plan    least margin
==============  =========================  ==============
frame SRAM 0    -1.765 um                  0.125 um
frame SRAM 1    -0.835 um                  0.125 um
history SRAM    -1.260 um                  0.065 um
==============  =========================  ==============

Before this placement the far-edge pins of the frame SRAMs sat on a
reserved track, and the router reached the history SRAMs' far-edge pins with
vias that shorted to the macro's met3 obstruction (four violations). The
pin-access trial (``make pin-trial``) routes one frame SRAM placed as above
with 0 violations and every pin wired, and 28 violations with its column
moved onto a reserved track.

Clock tree
----------

``clk_core`` enters on met4 on the north edge within 20 um of the north-east
corner. The farthest sinks are the frame-buffer registers at the mouth of
the south access channel, about 3.1 mm of Manhattan distance away. The plan
budgeted about 0.5 ns per mm of ``clkbuf_16`` trunk (1.55 ns) and 1.35 ns
for a clock gate with two leaf levels. At the slow corner a ``clkbuf_16``
stage measured 0.43 to 0.77 ns, with the rising edge about 15% slower than
the falling one, and a repeater trunk with the tree builder below each tap
reached 4.0 to 4.8 ns. The tree is therefore built as follows:

* An inverter tree of four stages feeds the drivers of the registers: the
  entry inverter 30 um below the pin, a hub, eight taps (``clkinv_16``)
  and 166 mid inverters (``clkinv_8`` and smaller). A mid inverter drives
  either clock gates or leaf buffers, never both.
* Every clock gate is copied until each copy clocks one group of registers
  of one region whose load estimate fits 31 fF, where an ``sdlclkp_4``
  reaches about 110 ps at the typical corner. A copy drives its registers
  directly, so its output is a leaf net. The 21 gates of the plan become
  870 copies, each with the same enable and test enable. No register is
  behind two gates.
* Every register that no gate drives hangs on a ``clkbuf_16`` leaf (162
  leaves). A clock pin loads up to 2.4 fF and a leaf net about 0.2 fF for
  each micron of its half perimeter, so a leaf takes at most 16 registers,
  and a wider group is split until its estimate fits under 90 fF.
* A tap or mid inverter that is early by over 0.3 ns gets a ``clkbuf_16``
  40 um away on the way to its driver, up to four deep, so that every net
  of the delay is a routed trunk wire. The added buffers, the mid
  inverters that drive leaves and the drivers of registers are then sized
  down while their latest registers stay at or below the tree's latest
  arrival (320 buffers and 1,129 smaller stages in run route-12). A
  buffer goes no smaller than ``clkbuf_4``.

The trunk nets (from the port to the last buffer ahead of registers and
clock gates) carry a non-default rule on met3 and met4 at twice the minimum
spacing, and the router holds them to met3 and met4, ways into pins aside.
The rule report (``flow/rule_report.tcl``) judges a way into a pin as a
whole run, in these words:

  A trunk net reaches each of its cell pins through a short stack of met1
  and met2. The net's met1 and met2 shapes, with the pads of its vias on
  those layers, form one low-layer run wherever they touch. A run ends at a
  via to met3, whose met2 pad still belongs to it. A run is pin access when
  it touches exactly one of the net's own cell pins and reaches it by a
  shape on the pin's own layer, holds exactly one via to met3, and its whole
  extent, the box around all its shapes, is at most 1.5 um in each
  direction. Every met1 and met2 wire of any other run is a trunk segment
  off the trunk layers, and so is every wire of the net on a layer below
  met1 or above met4.

Every buffer and inverter of the tree is mirrored so that its output faces
its loads, since a delay buffer's output otherwise ran over its own input's
stack. Each stage with a trunk pin is then moved to the nearest site and
orientation where every trunk pin holds a stack point, a crossing of a met2
and a met3 track inside the pin with room for the via pads, clear of its
neighbours' pins. Under a strap the supply via stacks leave a met3 pad at
every rail, so a stack point's met3 track must also keep twice the minimum
spacing from those pads. The stages are then fixed. The tree is balanced on
wire estimates that follow the extraction rules: from the layers' per-length
values alone the routed branches came out up to 0.23 ns faster, unevenly by
tap.

The trunk nets are routed first and alone, with every other signal net held
back, so that the tracks over their pins are free. While they are routed,
every met4 strap is lined with an obstruction, because the router keeps the
rule's spacing to other nets' wires but not to supply shapes, and each
narrow trunk input gets a met2 window at its stack point. A trunk net that
still leaves a pin on met1 or met2, or comes too close to a supply shape,
is routed again while alone, first by itself with windows and local halos
round the supply shapes, then with the other trunk nets of the same cells.
An attempt is undone unless it lowers the net's misses without a new router
or antenna violation or a longer net. The other nets are then routed with
the trunk wires and via pads held in place, grown by three minimum
spacings. Held at twice the spacing, the trunk picked up enough coupling
from its neighbours to make the latest arrival 0.06 ns later. The antenna
repair routes the nets it changes again by itself, trunk nets among them,
so the trunk is mended once more at the end of the routing stage with every
other net held in place.

An ECO stage (``flow/eco.tcl``) then reads the rule report and routes each
missing trunk net again with its neighbours, in up to five rounds that hold
the rest of the trunk, and keeps the round with the fewest misses among
those with every trunk net routed and no router or antenna violation or
lone diode. The delay buffers and the smaller stage sizes aim 0.12 ns below
the tree's latest estimated arrival, because the branches balanced up to it
came out up to 0.2 ns later once routed. With the 5% late derate and the
kit's slow-corner extraction rules the latest arrival is 3.42 ns against the
3.5 ns limit, and the skew 0.57 ns against 0.6 ns (run route-20, and
patch-01, whose trunk wires are route-20's). The rule report counts no
trunk segment off met3/met4 and none too close on route-20 and patch-01,
against 34 and 4 on route-16 by the whole count (``runs/route-17.rst`` to
``runs/route-20.rst``, ``runs/patch-01.rst``).

Size
----

``EQ_TAPS`` is 6. The counts below come from a synthesis that keeps the
modules (channel 0), at the frozen RTL (commit bd00e26). The flat synthesis
of the whole block has 45,708 cells (7,152 flops), against 54,515 at 8
taps. No setting from 6 to 12 taps comes within 10% of the planned 37,000
cells, and 6 is the nearest.

=========================  ===============  ===========
unit                       cells, planned   synthesized
=========================  ===============  ===========
capture and FIFO           400              305
input conditioner          900              661
Farrow interpolator        2,300            1,890
detector, filter, NCO      1,400            2,877
LMS equalizer              7,000 (8 taps)   9,244
ML detector                1,500            2,389
burst timing and divider   2,500            2,655
frame buffer               600              646
history and registers      400              1,034
channel                    17,000           22,000
shared                     3,000            2,070
=========================  ===============  ===========

The equalizer's 12 full multipliers (16 x 12 bits) take about half of its
area. The detector's metrics are 20 bits wide and normalized every sample.

RTL freeze
----------

The RTL is frozen at commit bd00e26. From then on an RTL change needs a
reason from a report, a review or a failing test. At freeze:

============================================  ==========================
figure                                        value
============================================  ==========================
cells after synthesis                         45,708 (7,152 flops)
standard-cell area, flops at scan size        509,226 um2
tap area                                      47,554 um2
SRAM area                                     1,519,579 um2
core at 46% starting utilization              4,513,824 um2
die (3:2), core inset 10 um                   2,627.52 x 1,751.68 um
============================================  ==========================

The outline was derived from the synthesized netlist as follows, and these
are the figures that the limits take at freeze.

* Standard cells count at their placed size, flip-flops at the size of
  their scan twins, which replace them before placement.
* A tap (0.46 um) every two tap distances (2 x 14 um) along each row takes
  1.64% of the rows. The rows cut by the SRAMs and their halos, about
  ``(h + 2 x 10) (w + 10)`` for each turned SRAM of ``w x h`` on a core
  edge, get no taps.
* The core is ``(cells + SRAMs - 0.0164 x rows lost) / (0.46 - 0.0164)``.
* A 3:2 die with the core inset 10 um on each side gives
  ``(1.5 H - 20) (H - 20) = core``, so ``H = (50 + sqrt(100 + 6 core)) / 3``
  = 1,751.38 um, rounded to 644 whole rows of 2.72 um.

The outline is fixed in ``flow/floorplan.tcl``: die 2,627.52 x 1,751.68 um,
core 10.12 to 2,617.40 um by 10.88 to 1,740.80 um (2,607.28 x 1,729.92 um,
4,510,386 um2) after the core is cut to whole sites and rows.

The floorplan check reports the starting utilization that a netlist gives
on this outline and fails outside 46% +/- 1 point:

==================================================  ==================
figure                                              value
==================================================  ==================
one point of starting utilization                   45,104 um2
cell area at freeze, flops at scan size             509,226 um2
one point as share of the cell area                 8.9%, about 4,000
                                                    cells
largest change after freeze so far                  +62 cells, +0.02
                                                    points
growth to final utilization (route-09)              +1.2 points
==================================================  ==================

A point either way is the tolerance for these reasons:

* Downward, a netlist a point smaller has lost about 4,000 cells. No fix
  removes that much, so synthesis has dropped logic.
* Upward, a point is more than sixty times the largest change after freeze
  so far, so ordinary fixes stay well inside it. A change of that size is a
  new unit, and the plan should be reviewed before it goes in.
* At the upper bound the final utilization would be about 48.3%. The
  channel logic is placed at a target density of 0.6 in a region about
  1,170 um wide that holds it with room to spare, so more logic widens the
  region rather than its density, and the routed layouts leave every layer
  below 30% average use. What the larger region costs is clock insertion
  delay, whose margin is small (see Clock tree), so the bound is kept at
  one point rather than set by routing.

Changes after freeze
~~~~~~~~~~~~~~~~~~~~

=======  ==========================================  ========================
commit   change and reason                           cells after synthesis
=======  ==========================================  ========================
801c109  close report and buffer-reuse strobe held   45,770 (7,174 flops)
         across a disable; bridge access registers
         without reset; a gap on a frame's first
         sample invalidates the frame before; the
         velocity counts the frame's grid samples
         (design review R13, R15, R16)
7a4c1fb  port 1 of every SRAM tied inactive (clk1    45,770 (7,174 flops)
         low, addr1 zero, csb1 high), because a
         floating clock leaves the port's select
         state undefined and a floating input can
         draw crowbar current
30ca76c  the reread reads the stripe offsets of       46,003 (7,174 flops)
         ``burst_timing`` only within the six
         slots, because a read past the array in
         an unreachable state gave an unknown value
         that the equivalence proof had to accept
         as any value
5697144  equalizer adaptation held for 255 grid       46,015 (7,192 flops)
         samples after a gap, a clear lock or two
         nonzero decisions in a row, because
         repeated disables of a reader left the
         loop half a grid sample off its point
         with lock set, and the updates drove the
         taps to a wrong set (directed run)
0caf2fb  a frame outside 958 to 962 grid samples     45,902 (7,198 flops)
         invalid, and three such frames in a row
         clear the lock score, because a loop that
         did not follow a speed ramp slipped grid
         samples and frames of 975 to 1,056 samples
         were reported valid (model run)
bcf260c  the reread's odd-slot bit of                 45,706 (7,198 flops)
         ``burst_timing`` read through a full case
         as well, because the bounded index still
         gave the reference an unknown value
ccab3ce  only frames without a gap count toward      46,069 (7,200 flops)
         the lock clear, because three frames with
         ADC resets cleared the lock and the frame
         after them was invalid (bench run
         ``adc_reset``)
4a644ff  SRAM port-1 clock tied high instead of      46,069 (7,200 flops)
         low, because the port loads its select
         register only on a clock edge, and with
         the clock low the word-line enable follows
         that register's power-up state (design
         review R17)
b39df98  the lock bit of the status registers held   45,978 (7,204 flops)
         at 0 after a slip clear until two frames
         in a row pass the window without a gap,
         because the score recovered within a frame
         and the bit read 1 while every frame was
         invalid (design review)
fe46d5f  a frame invalid when its first stripe lies  46,487 (7,240 flops)
         outside 959 to 961 grid samples before
         the next frame's first stripe, and the
         length window widened to 955 to 965,
         because the length moves with the lateral
         offset, so slipped frames passed and
         frames under lateral motion failed
         (design review)
32b7767  a record that waits 16,383 core cycles      46,430 (7,268 flops)
         for the next frame's first stripe is
         made invalid, because a reader whose
         samples stop otherwise never reported
         the last frame that it closed (bench
         runs ``regmap`` on ``speed_change``
         and ``stress``)
=======  ==========================================  ========================

The outline derived from that netlist is the frozen one (46.07% starting
utilization on the same die).

Engineering changes
~~~~~~~~~~~~~~~~~~~

Release 1.2 (commit 51c5ed6) is the frozen design, and its RTL, testbench,
model and cases stay in the tree as they were. A change after it is an
engineering change in a folder of ``eco/``. The folder holds the change to
the RTL and to the tests as patches, which the build applies to a copy of
the sources on top of the changes before it. The first two changes' layouts
are scripts on the database of the layout before them. The third adds
registers on the gated clocks and changes the reset of registers at the
register bridge, so it is laid out anew by the frozen design's stages, and
so are the fourth to sixth, since the layout before each has no spare
cells.

===============================  ====================================  ========================
folder                           change and reason                     cells after synthesis
===============================  ====================================  ========================
``01_record_spacing``            a valid record job holds the first-   46,593 (7,268 flops)
                                 stripe spacing that it was given
                                 until it ends, because a frame
                                 shorter than the job closed before
                                 the record left, and the record of
                                 the frame before it took the spacing
                                 after the short frame and went out
                                 valid (bench run ``short_frames``,
                                 ``runs/bench-short-frames.rst``)
``02_valid_pause``               every ``clk_adc`` edge without an      46,711 (7,268 flops)
                                 accepted sample flags the next
                                 stored sample as a gap,
                                 ``adcN_valid`` low included,
                                 because a pause of one to three
                                 ADC cycles inside a frame set no
                                 flag and the frame went out valid
                                 with its position up to 101 of
                                 65,536 off (directed run
                                 ``adc_valid_pause``,
                                 ``runs/directed-valid-pause.rst``);
                                 a metal-only change of release
                                 1.3's layout
``03_crossings``                 every strobe between the gated and    46,655 (7,331 flops)
                                 the ungated units is taken once by
                                 each unit however a disable falls,
                                 because a disable could leave a
                                 sample in one unit and not the next
                                 (directed run ``disable_strobe``);
                                 a gap flag up to the next frame's
                                 first stripe invalidates the frame
                                 before (case ``frame_end_gap``); a
                                 flop sampled outside its reset
                                 clears only at clock edges, and the
                                 bridge holds each answer two core
                                 cycles, because a reset near a
                                 sampling edge could hang the port
                                 or acknowledge a mixed word
                                 (directed runs ``reg_reset_race``,
                                 ``core_reset_race``,
                                 ``core_reset_torn_read``); laid out
                                 anew with the SRAM address and mask
                                 pins held to 0.5 ns (route-21)
``04_ack_and_lock``              ``reg_ack`` held low while the        47,403 (7,341 flops)
                                 bridge's reset copy is low, because
                                 a ``rst_reg_n`` shorter than a
                                 ``clk_reg`` period left it high for
                                 good (directed run
                                 ``reg_reset_ack_hang``); an error
                                 that moves the loop off the
                                 half-sample point, which holds the
                                 equalizer, because a reader at step
                                 2.0 could lock half a grid sample
                                 off and report no valid frame (case
                                 ``half_sample``,
                                 ``runs/model-02.rst``); laid out
                                 anew (route-22)
``05_escape_and_reissue``        the half-sample error taken only      47,361 (7,356 flops)
                                 after ten half-sample crossings in a
                                 row, each a flat pair, because the
                                 rule of ``04_ack_and_lock`` acted on
                                 B and D stripes that the lateral
                                 position put half a sample off, and
                                 readers lost their frames (case
                                 ``lateral_half``,
                                 ``runs/model-03.rst``); the bridge's
                                 core side issues nothing after its
                                 reset until it has seen the request
                                 low, and the register side takes no
                                 request ahead of its clear, because
                                 a short ``rst_reg_n`` let a cut
                                 access be carried out twice
                                 (directed run
                                 ``reg_reset_reissue``); laid out
                                 anew (route-23)
``06_reissue_and_frame_checks``  the bridge keeps any view of the      48,826 (7,547 flops)
                                 core reset from an issue on, because
                                 a ``rst_core_n`` pulse shorter than
                                 a core period hung the port
                                 (directed run
                                 ``core_reset_short_pulse_issue``);
                                 two first-stripe spacings of 958 or
                                 962 clear the lock and step the
                                 integrator, because a loop 0.2% off
                                 the tape stayed locked with every
                                 frame invalid (case ``false_lock``);
                                 a frame watchdog moves the grid a
                                 quarter sample and restores the
                                 taps, because a reader with one
                                 group of bursts half a sample off
                                 found no frame (case
                                 ``lateral_trap``,
                                 ``runs/model-04.rst``); laid out
                                 anew (route-24)
===============================  ====================================  ========================
