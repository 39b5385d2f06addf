diff --git a/model/acquisition.py b/model/acquisition.py
index 3c6f275..4e88c85 100644
--- a/model/acquisition.py
+++ b/model/acquisition.py
@@ -1,4 +1,5 @@
-# usage: python3 model/acquisition.py [--plain] [--slower] [--phases | --steps | --lateral] [--readers N] [--workers N] [--seed N]
+# usage: python3 model/acquisition.py [--plain] [--slower] [--phases | --steps | --lateral | --fractions | --levels]
+#                                     [--readers N] [--workers N] [--seed N]
 import argparse
 from multiprocessing import Pool
 
@@ -19,13 +20,16 @@ STEPS = (1.0, 1.01, 1.25, 1.5, 2.0)
 LATERAL_OFFSETS = (10.0, 10.25, 10.4, 10.5, 10.6, 10.75)
 LATERAL_STARTS = (100.1, 300.37, 580.8)
 LATERAL_FRAMES = 25
+FRACTIONS = (0.0, 0.25, 0.4, 0.44, 0.46, 0.48, 0.49, 0.498, 0.5, 0.51, 0.52, 0.54, 0.56, 0.6)
+FRACTION_BASES = (-16, -10, -4, 4, 10, 12)
+GAINS = (40, 140)
 
 
 class Reader(ssc_model.Channel):
     """Channel at reset that notes the input cycle at which each frame starts and the validity of its record."""
 
-    def __init__(self, step=STEP):
-        super().__init__(0)
+    def __init__(self, step=STEP, registers=None):
+        super().__init__(0, registers)
         self.registers[ssc_model.STEP] = round(step * (1 << 29))
         self.start_cycles = {}
         self.outcomes = []
@@ -171,6 +175,75 @@ def lateral_table(args, pool):
     print_table(("Pulse", "d", "Valid frames", "Position error rms", "Worst"), rows)
 
 
+def run_held(job):
+    """Frame records of a reader at nominal speed, as (valid, invalid after its first five valid in a row)."""
+    seed, reader, registers = job
+    rng = np.random.default_rng(seed)
+    reader = dict(reader, pulse="pr4", amplitude=256, noise=2.0, step=STEP, start=rng.uniform(0, waveform.FRAME))
+    if "lateral" not in reader:
+        reader.update(dc_offset=rng.uniform(-40, 40), lateral=rng.uniform(-20, 20), lateral_ripple=rng.uniform(0, 15))
+    cycles = int((FRAMES + 1) * waveform.FRAME * STEP)
+    _, data = waveform.reader_signal(reader, cycles, rng)
+    channel = Reader(STEP, registers)
+    for index, x in enumerate(data):
+        channel.push(int(x), index == 0)
+    # A frame lost after the first run is an invalid record or a frame that gave none.
+    outcomes = sorted(channel.outcomes)
+    valid = [outcome for _, outcome in outcomes]
+    run = next((index for index in range(len(valid) - RUN + 1) if all(valid[index:index + RUN])), None)
+    if run is None:
+        return len(valid), valid.count(True), None
+    frame_cycles = waveform.FRAME * STEP
+    expected = int((cycles - outcomes[run][0]) // frame_cycles) - 1
+    return len(valid), valid.count(True), max(0, expected - valid[run:].count(True))
+
+
+def held_rows(results, groups, count):
+    rows = []
+    for series, label in enumerate(groups):
+        runs = results[series * count:(series + 1) * count]
+        never = sum(1 for run in runs if run[2] is None)
+        losing = sum(1 for run in runs if run[2])
+        rows.append((label, f"{sum(run[1] for run in runs)} of {sum(run[0] for run in runs)}", str(never),
+                     str(losing), str(sum(run[2] or 0 for run in runs))))
+    return rows
+
+
+def fraction_table(args, pool):
+    readers = args.readers or 12
+    jobs = []
+    for series, fraction in enumerate(FRACTIONS):
+        for index in range(readers):
+            base = FRACTION_BASES[index % len(FRACTION_BASES)]
+            lateral = base + fraction if base > 0 else base - fraction
+            jobs.append(((args.seed, 5, series, index), {"lateral": lateral, "dc_offset": 14.0}, None))
+    results = pool.map(run_held, jobs)
+
+    print(f"Nominal speed, PR4 dibit, DC offset 14 LSB, constant lateral offset of the given fraction, "
+          f"{readers} readers each, {FRAMES} frames.")
+    print()
+    heading = ("Fraction", "Valid frames", "Never five in a row", "Readers losing frames after",
+               "Frames lost after")
+    print_table(heading, held_rows(results, [f"{fraction:.3f}" for fraction in FRACTIONS], readers))
+
+
+def level_table(args, pool):
+    readers = args.readers or 48
+    jobs = []
+    for index in range(readers):
+        gain = GAINS[0] + (GAINS[1] - GAINS[0]) * index // max(1, readers - 1)
+        registers = {ssc_model.GAIN: gain, ssc_model.EQ_LEVEL: 256 * gain // 32}
+        jobs.append(((args.seed, 6, index), {}, registers))
+    results = pool.map(run_held, jobs)
+
+    print(f"Nominal speed, PR4 dibit of 256 LSB, GAIN {GAINS[0]} to {GAINS[1]} with EQ_LEVEL at the level that "
+          f"reaches the loop, SLICE_THR at reset, DC offset and lateral motion, {readers} readers, {FRAMES} frames.")
+    print()
+    heading = ("Readers", "Valid frames", "Never five in a row", "Readers losing frames after",
+               "Frames lost after")
+    print_table(heading, held_rows(results, [str(readers)], readers))
+
+
 def phase_table(args, pool):
     readers = args.readers or PHASES
     fractions = [index / readers for index in range(readers)]
@@ -223,7 +296,9 @@ def main():
     parser.add_argument("--phases", action="store_true", help="start-phase sweep at nominal speed")
     parser.add_argument("--steps", action="store_true", help="start-phase sweep at several steps, Lorentzian dibit")
     parser.add_argument("--lateral", action="store_true", help="valid frames and position at fractional lateral offsets")
-    parser.add_argument("--readers", type=int, help="readers per speed error (48, or 24 with --plain)")
+    parser.add_argument("--fractions", action="store_true", help="frames kept at lateral offsets near half a sample")
+    parser.add_argument("--levels", action="store_true", help="frames kept at raised GAIN with EQ_LEVEL to match")
+    parser.add_argument("--readers", type=int, help="readers per row (48 for a speed error, 24 with --plain)")
     parser.add_argument("--workers", type=int, default=4, choices=range(1, 9))
     parser.add_argument("--seed", type=int, default=1)
     args = parser.parse_args()
@@ -235,6 +310,10 @@ def main():
             step_table(args, pool)
         elif args.lateral:
             lateral_table(args, pool)
+        elif args.fractions:
+            fraction_table(args, pool)
+        elif args.levels:
+            level_table(args, pool)
         else:
             speed_table(args, pool)
 
diff --git a/model/ssc_model.py b/model/ssc_model.py
index 0624489..d971fd6 100644
--- a/model/ssc_model.py
+++ b/model/ssc_model.py
@@ -117,18 +117,32 @@ def slice_sample(y, threshold):
 
 
 def half_sample(y_previous, s_previous, y, s):
-    """Opposite decisions in a row of about equal size: a zero crossing near half a grid sample from both."""
+    """Opposite decisions in a row within a quarter of each other in size: a zero crossing near half a grid
+    sample from both."""
     if s == 0 or s != -s_previous:
         return False
     previous = abs(y_previous)
     current = abs(y)
-    return 2 * min(previous, current) >= max(previous, current)
+    return 5 * min(previous, current) >= 4 * max(previous, current)
 
 
-def phase_error(y_previous, s_previous, y, s):
+def flat(y_before, s_before, y_previous, s_previous):
+    """The sample before a pair on the same side as the pair's first and within a quarter of it in size, as
+    where a stripe is sampled half a grid sample off."""
+    if s_previous == 0 or s_before != s_previous:
+        return False
+    return 5 * min(abs(y_before), abs(y_previous)) >= 4 * max(abs(y_before), abs(y_previous))
+
+
+def crossing(s_before, s_previous, s):
+    """Opposite decisions in a row, or with one zero decision between: a stripe's zero crossing."""
+    return s != 0 and (s_previous == -s or (s_previous == 0 and s_before == -s))
+
+
+def phase_error(y_previous, s_previous, y, s, escape):
     # The usual error is stable at a half-sample crossing too, so there the error moves the smaller
     # sample onto the crossing, by that sample's size.
-    if half_sample(y_previous, s_previous, y, s):
+    if escape:
         return abs(y_previous) if abs(y) >= abs(y_previous) else -abs(y)
     return y * s_previous - y_previous * s
 
@@ -148,6 +162,7 @@ class GridSample:
 class TimingLoop:
     FILTER_DELAY = 4
     CLEAR_DELAY = 4
+    ESCAPE_AFTER = 9                    # half-sample crossings in a row before one is taken
 
     def __init__(self):
         self.phase = 0
@@ -159,6 +174,9 @@ class TimingLoop:
         self.gap_pending = False
         self.y_previous = 0
         self.s_previous = 0
+        self.s_before = 0
+        self.y_before = 0
+        self.half_run = 0
         self.score = 0
         self.lock = False
         self.clear_countdown = 0
@@ -195,10 +213,18 @@ class TimingLoop:
             mu = phase >> 19
             y = farrow(window[0], window[1], window[2], window[3], mu)
             s = slice_sample(y, slice_thr)
-            error = phase_error(self.y_previous, self.s_previous, y, s)
-            escape = half_sample(self.y_previous, self.s_previous, y, s)
+            # The lateral position can put the B and D stripes alone half a grid sample off, so a
+            # half-sample crossing moves the loop only after more of them in a row than a burst holds.
+            half = (half_sample(self.y_previous, self.s_previous, y, s)
+                    and flat(self.y_before, self.s_before, self.y_previous, self.s_previous))
+            escape = half and self.half_run == self.ESCAPE_AFTER
+            if crossing(self.s_before, self.s_previous, s) and not escape:
+                self.half_run = min(self.half_run + 1, self.ESCAPE_AFTER) if half else 0
+            error = phase_error(self.y_previous, self.s_previous, y, s, escape)
             valid = s != 0 or self.s_previous != 0
+            self.y_before = self.y_previous
             self.y_previous = y
+            self.s_before = self.s_previous
             self.s_previous = s
             if self.clear_countdown:
                 self.clear_countdown -= 1
diff --git a/tests/test_model.py b/tests/test_model.py
index b2a3321..f74800d 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -134,20 +134,59 @@ def test_half_sample_error_holds_adaptation_for_255_samples():
 
 
 # TIMING LOOP ERROR
-# Opposite decisions in a row within a factor of two of each other move the smaller sample onto the
-# crossing by its own size. Outside that the Mueller-Mueller error stands.
-
-@pytest.mark.parametrize("previous, current, error", [
-    ((128, 1), (-128, -1), 128),
-    ((120, 1), (-130, -1), 120),
-    ((130, 1), (-120, -1), -120),
-    ((-100, -1), (190, 1), 100),
-    ((200, 1), (-90, -1), 110),
-    ((256, 1), (0, 0), 0),
-    ((128, 1), (128, 1), 0),
+# Opposite decisions in a row within a quarter of each other in size, after a sample on the first one's
+# side within a quarter of it, are a half-sample crossing. An error taken there moves the smaller sample
+# onto the crossing by its own size. Otherwise the Mueller-Mueller error stands.
+
+@pytest.mark.parametrize("previous, current, half", [
+    ((128, 1), (-128, -1), True),
+    ((120, 1), (-130, -1), True),
+    ((-100, -1), (125, 1), True),
+    ((-100, -1), (126, 1), False),
+    ((200, 1), (-90, -1), False),
+    ((256, 1), (0, 0), False),
+    ((128, 1), (128, 1), False),
 ])
-def test_phase_error(previous, current, error):
-    assert model.phase_error(previous[0], previous[1], current[0], current[1]) == error
+def test_half_sample(previous, current, half):
+    assert model.half_sample(previous[0], previous[1], current[0], current[1]) == half
+
+
+@pytest.mark.parametrize("before, previous, flat", [
+    ((128, 1), (128, 1), True),
+    ((-100, -1), (-125, -1), True),
+    ((-100, -1), (-126, -1), False),
+    ((124, 1), (189, 1), False),
+    ((0, 0), (128, 1), False),
+    ((-128, -1), (128, 1), False),
+])
+def test_flat(before, previous, flat):
+    assert model.flat(before[0], before[1], previous[0], previous[1]) == flat
+
+
+@pytest.mark.parametrize("previous, current, escape, error", [
+    ((128, 1), (-128, -1), True, 128),
+    ((120, 1), (-130, -1), True, 120),
+    ((130, 1), (-120, -1), True, -120),
+    ((130, 1), (-120, -1), False, 10),
+    ((200, 1), (-90, -1), False, 110),
+    ((256, 1), (0, 0), False, 0),
+])
+def test_phase_error(previous, current, escape, error):
+    assert model.phase_error(previous[0], previous[1], current[0], current[1], escape) == error
+
+
+@pytest.mark.parametrize("before, previous, current, crossing", [
+    (0, 1, -1, True),
+    (1, 0, -1, True),
+    (-1, 0, 1, True),
+    (1, 1, -1, True),
+    (0, 0, 1, False),
+    (1, 0, 1, False),
+    (0, 1, 1, False),
+    (1, -1, 0, False),
+])
+def test_crossing(before, previous, current, crossing):
+    assert model.crossing(before, previous, current) == crossing
 
 
 def test_reader_half_a_sample_off_acquires():
@@ -158,7 +197,22 @@ def test_reader_half_a_sample_off_acquires():
         channel.push(int(x), index == 0)
     frames = [record for record in channel.records if record >> 62 == 1]
     assert len(frames) >= 6
-    assert all(not (record >> 60) & 1 for record in frames[1:6])
+    assert all(not (record >> 60) & 1 for record in frames[2:7])
+
+
+# The lateral position puts the B and D stripes alone half a grid sample off, and no half-sample error
+# may move the loop from the A and C stripes.
+@pytest.mark.parametrize("lateral, dc_offset, start", [(12.498, 14.0, 640.9), (-10.455, -20.0, 801.4)])
+def test_reader_with_stripes_half_a_sample_apart_keeps_its_frames(lateral, dc_offset, start):
+    reader = {"pulse": "pr4", "amplitude": 256, "lateral": lateral, "dc_offset": dc_offset, "start": start}
+    _, data = waveform.reader_signal(reader, 30 * 1920, np.random.default_rng(1))
+    channel = model.Channel(0)
+    for index, x in enumerate(data):
+        channel.push(int(x), index == 0)
+    frames = [record for record in channel.records if record >> 62 == 1]
+    valid = [not (record >> 60) & 1 for record in frames]
+    assert len(frames) >= 28
+    assert True in valid[:2] and all(valid[valid.index(True):])
 
 
 # CASE HELPERS
