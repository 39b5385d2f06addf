diff --git a/model/acquisition.py b/model/acquisition.py
new file mode 100644
index 0000000..3c6f275
--- /dev/null
+++ b/model/acquisition.py
@@ -0,0 +1,243 @@
+# usage: python3 model/acquisition.py [--plain] [--slower] [--phases | --steps | --lateral] [--readers N] [--workers N] [--seed N]
+import argparse
+from multiprocessing import Pool
+
+import numpy as np
+
+import ssc_model
+import waveform
+
+SPEED_ERRORS = (0.0005, 0.001, 0.0015, 0.002, 0.005)
+STEP = 2.0
+FRAMES = 40
+EARLY_FRAMES = 20
+RUN = 5
+PHASES = 50
+
+
+STEPS = (1.0, 1.01, 1.25, 1.5, 2.0)
+LATERAL_OFFSETS = (10.0, 10.25, 10.4, 10.5, 10.6, 10.75)
+LATERAL_STARTS = (100.1, 300.37, 580.8)
+LATERAL_FRAMES = 25
+
+
+class Reader(ssc_model.Channel):
+    """Channel at reset that notes the input cycle at which each frame starts and the validity of its record."""
+
+    def __init__(self, step=STEP):
+        super().__init__(0)
+        self.registers[ssc_model.STEP] = round(step * (1 << 29))
+        self.start_cycles = {}
+        self.outcomes = []
+
+    def start_frame(self, m, seq, sample):
+        super().start_frame(m, seq, sample)
+        self.start_cycles[self.frame] = self.input_count - 1
+
+    def make_records(self, frame, valid):
+        super().make_records(frame, valid)
+        self.outcomes.append((self.start_cycles[frame], bool(valid)))
+
+
+def first_run(outcomes, tape_step):
+    """Tape frames (from 1) at which the first run of valid frames starts and ends, or None."""
+    frame_cycles = waveform.FRAME * tape_step
+    length = 0
+    first = None
+    for cycle, valid in sorted(outcomes):
+        frame = int(cycle / frame_cycles) + 1
+        if frame > FRAMES:
+            break
+        if not valid:
+            length = 0
+            continue
+        if length == 0:
+            first = frame
+        length += 1
+        if length == RUN:
+            return first, frame
+    return None
+
+
+def run_reader(job):
+    seed, tape_step, plain, start = job
+    rng = np.random.default_rng(seed)
+    reader = {"pulse": "pr4", "amplitude": 256, "noise": 2.0, "step": tape_step}
+    reader["start"] = rng.uniform(0, waveform.FRAME) if start is None else start
+    # The lateral ripple moves the B and D stripes along the tape at up to 0.13% of its speed, later
+    # during the first 20 frames, so it adds to the speed error of a slower tape there.
+    if not plain:
+        reader["dc_offset"] = rng.uniform(-40, 40)
+        reader["lateral"] = rng.uniform(-20, 20)
+        reader["lateral_ripple"] = rng.uniform(0, 15)
+
+    # one frame past the last one lets its record leave
+    cycles = int((FRAMES + 1) * waveform.FRAME * tape_step)
+    _, data = waveform.reader_signal(reader, cycles, rng)
+    channel = Reader()
+    gap = True
+    for x in data:
+        channel.push(int(x), gap)
+        gap = False
+    return first_run(channel.outcomes, tape_step)
+
+
+def speed_table(args, pool):
+    readers = args.readers or (24 if args.plain else 48)
+    sign = -1 if args.slower else 1
+    jobs = []
+    for series, error in enumerate(SPEED_ERRORS):
+        tape_step = STEP / (1 + sign * error)
+        for index in range(readers):
+            seed = (args.seed, int(args.plain), int(args.slower), series, index)
+            jobs.append((seed, tape_step, args.plain, None))
+    results = pool.map(run_reader, jobs)
+
+    motion = "no DC offset or lateral motion" if args.plain else "DC offset and lateral motion"
+    direction = "slower" if args.slower else "faster"
+    print(f"Tape {direction} than nominal, PR4 dibit, {motion}, {readers} readers, {FRAMES} frames.")
+    print()
+    rows = []
+    for series, error in enumerate(SPEED_ERRORS):
+        runs = results[series * readers:(series + 1) * readers]
+        early = [run for run in runs if run is not None and run[1] <= EARLY_FRAMES]
+        latest = max((run[0] for run in early), default=None)
+        never = sum(1 for run in runs if run is None)
+        rows.append((f"{100 * error:.2f}%", str(len(early)), "-" if latest is None else str(latest), str(never)))
+    heading = ("Speed error", f"Five in a row by frame {EARLY_FRAMES}", "Latest start", f"None by frame {FRAMES}")
+    print_table(heading, rows)
+
+
+def run_lorentzian(job):
+    seed, step, start = job
+    reader = {"step": step, "start": start}
+    cycles = int((FRAMES + 1) * waveform.FRAME * step)
+    _, data = waveform.reader_signal(reader, cycles, np.random.default_rng(seed))
+    channel = Reader(step)
+    for index, x in enumerate(data):
+        channel.push(int(x), index == 0)
+    return first_run(channel.outcomes, step)
+
+
+def step_table(args, pool):
+    readers = args.readers or 20
+    jobs = [((args.seed, 3, series, index), step, index / readers)
+            for series, step in enumerate(STEPS) for index in range(readers)]
+    results = pool.map(run_lorentzian, jobs)
+
+    print(f"STEP set to the tape's step, Lorentzian dibit, start fractions 0 to {1 - 1 / readers:.2f}, {FRAMES} frames.")
+    print()
+    rows = []
+    for series, step in enumerate(STEPS):
+        runs = results[series * readers:(series + 1) * readers]
+        failed = [index for index, run in enumerate(runs) if run is None or run[1] > EARLY_FRAMES]
+        rows.append((f"{step:.2f}", str(readers - len(failed)), spans(failed, readers) or "-"))
+    print_table(("Step", f"Five in a row by frame {EARLY_FRAMES}", "Start fractions without"), rows)
+
+
+def run_lateral(job):
+    seed, pulse, lateral, start = job
+    reader = {"pulse": pulse, "amplitude": 256 if pulse == "pr4" else 300, "start": start, "lateral": lateral}
+    cycles = int(LATERAL_FRAMES * waveform.FRAME * STEP)
+    _, data = waveform.reader_signal(reader, cycles, np.random.default_rng(seed))
+    channel = Reader()
+    for index, x in enumerate(data):
+        channel.push(int(x), index == 0)
+    frames = [record for record in channel.records if record >> 62 == 1]
+    valid = [record for record in frames if not (record >> 60) & 1]
+    return len(frames), [((record >> 16) & 0xFFFF) for record in valid[3:]]
+
+
+def lateral_table(args, pool):
+    pulses = ("pr4", "lorentzian")
+    jobs = [((args.seed, 4, index), pulse, lateral, start) for pulse in pulses for lateral in LATERAL_OFFSETS
+            for index, start in enumerate(LATERAL_STARTS)]
+    results = pool.map(run_lateral, jobs)
+
+    print(f"Nominal speed, lateral offset d, {len(LATERAL_STARTS)} readers each, {LATERAL_FRAMES} frames; "
+          "position error of the valid frame records after the first three, against (480 + 2 d) / 960.")
+    print()
+    rows = []
+    count = len(LATERAL_STARTS)
+    for series, (pulse, lateral) in enumerate((pulse, lateral) for pulse in pulses for lateral in LATERAL_OFFSETS):
+        runs = results[series * count:(series + 1) * count]
+        frames = sum(run[0] for run in runs)
+        truth = (480 + 2 * lateral) / 960 * 65536
+        errors = np.array([position - truth for run in runs for position in run[1]])
+        valid = sum(len(run[1]) + 3 for run in runs)
+        rms = f"{np.sqrt(np.mean(errors ** 2)):.0f}" if errors.size else "-"
+        worst = f"{np.max(np.abs(errors)):.0f}" if errors.size else "-"
+        rows.append((pulse, f"{lateral:.2f}", f"{valid} of {frames}", rms, worst))
+    print_table(("Pulse", "d", "Valid frames", "Position error rms", "Worst"), rows)
+
+
+def phase_table(args, pool):
+    readers = args.readers or PHASES
+    fractions = [index / readers for index in range(readers)]
+    jobs = [((args.seed, 2, 0, 0, index), STEP, True, fraction) for index, fraction in enumerate(fractions)]
+    results = pool.map(run_reader, jobs)
+
+    print(f"Nominal speed, PR4 dibit, start in the first grid sample, {readers} readers, {FRAMES} frames.")
+    print()
+    by_frame = {}
+    for index, run in enumerate(results):
+        key = "none" if run is None else run[0]
+        by_frame.setdefault(key, []).append(index)
+    keys = sorted(key for key in by_frame if key != "none") + (["none"] if "none" in by_frame else [])
+    rows = [(str(key), str(len(by_frame[key])), spans(by_frame[key], readers)) for key in keys]
+    print_table(("Start of five in a row", "Readers", "Start fractions"), rows)
+
+
+def spans(indices, readers):
+    """Start fractions of the readers as ranges, such as 0.00-0.44 0.52."""
+    groups = []
+    for index in indices:
+        if groups and index == groups[-1][1] + 1:
+            groups[-1][1] = index
+        else:
+            groups.append([index, index])
+    text = []
+    for first, last in groups:
+        if first == last:
+            text.append(f"{first / readers:.2f}")
+        else:
+            text.append(f"{first / readers:.2f}-{last / readers:.2f}")
+    return " ".join(text)
+
+
+def print_table(heading, rows):
+    widths = [max(len(cell) for cell in column) for column in zip(heading, *rows)]
+    rule = "  ".join("=" * width for width in widths)
+    print(rule)
+    print("  ".join(cell.ljust(width) for cell, width in zip(heading, widths)).rstrip())
+    print(rule)
+    for row in rows:
+        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
+    print(rule)
+
+
+def main():
+    parser = argparse.ArgumentParser(description="Acquisition of the timing loop at reset, on the reference model.")
+    parser.add_argument("--plain", action="store_true", help="no DC offset and no lateral motion")
+    parser.add_argument("--slower", action="store_true", help="tape slower than nominal")
+    parser.add_argument("--phases", action="store_true", help="start-phase sweep at nominal speed")
+    parser.add_argument("--steps", action="store_true", help="start-phase sweep at several steps, Lorentzian dibit")
+    parser.add_argument("--lateral", action="store_true", help="valid frames and position at fractional lateral offsets")
+    parser.add_argument("--readers", type=int, help="readers per speed error (48, or 24 with --plain)")
+    parser.add_argument("--workers", type=int, default=4, choices=range(1, 9))
+    parser.add_argument("--seed", type=int, default=1)
+    args = parser.parse_args()
+
+    with Pool(args.workers) as pool:
+        if args.phases:
+            phase_table(args, pool)
+        elif args.steps:
+            step_table(args, pool)
+        elif args.lateral:
+            lateral_table(args, pool)
+        else:
+            speed_table(args, pool)
+
+
+if __name__ == "__main__":
+    main()
diff --git a/model/ssc_model.py b/model/ssc_model.py
index 413aa06..0624489 100644
--- a/model/ssc_model.py
+++ b/model/ssc_model.py
@@ -116,19 +116,33 @@ def slice_sample(y, threshold):
     return 0
 
 
+def half_sample(y_previous, s_previous, y, s):
+    """Opposite decisions in a row of about equal size: a zero crossing near half a grid sample from both."""
+    if s == 0 or s != -s_previous:
+        return False
+    previous = abs(y_previous)
+    current = abs(y)
+    return 2 * min(previous, current) >= max(previous, current)
+
+
 def phase_error(y_previous, s_previous, y, s):
+    # The usual error is stable at a half-sample crossing too, so there the error moves the smaller
+    # sample onto the crossing, by that sample's size.
+    if half_sample(y_previous, s_previous, y, s):
+        return abs(y_previous) if abs(y) >= abs(y_previous) else -abs(y)
     return y * s_previous - y_previous * s
 
 
 class GridSample:
-    __slots__ = ("y", "time", "gap", "lock", "input_index")
+    __slots__ = ("y", "time", "gap", "lock", "input_index", "escape")
 
-    def __init__(self, y, time, gap, lock, input_index):
+    def __init__(self, y, time, gap, lock, input_index, escape=False):
         self.y = y
         self.time = time
         self.gap = gap
         self.lock = lock
         self.input_index = input_index
+        self.escape = escape
 
 
 class TimingLoop:
@@ -182,6 +196,7 @@ class TimingLoop:
             y = farrow(window[0], window[1], window[2], window[3], mu)
             s = slice_sample(y, slice_thr)
             error = phase_error(self.y_previous, self.s_previous, y, s)
+            escape = half_sample(self.y_previous, self.s_previous, y, s)
             valid = s != 0 or self.s_previous != 0
             self.y_previous = y
             self.s_previous = s
@@ -197,7 +212,7 @@ class TimingLoop:
                 self.kick = clamp(error << kp, -(1 << 27), 1 << 27)
             else:
                 self.kick = 0
-            sample = GridSample(y, (n << 10) | mu, self.gap_pending, self.lock, n)
+            sample = GridSample(y, (n << 10) | mu, self.gap_pending, self.lock, n, escape)
             self.gap_pending = False
         else:
             self.kick = 0
@@ -223,7 +238,7 @@ class Equalizer:
         # samples before the reset count as faults
         self.hold_history = deque([self.ADAPT_HOLD] * self.HOLD_DELAY, maxlen=self.HOLD_DELAY)
 
-    def step(self, y, level, adapt_enable, mu_shift, gap, lock):
+    def step(self, y, level, adapt_enable, mu_shift, gap, lock, escape=False):
         taps = self.taps
         history = self.y_history
         history.appendleft(y)
@@ -235,7 +250,7 @@ class Equalizer:
         decision = level if z > half else -level if z < -half else 0
         error = sat(decision - z, 16)
 
-        fault = gap or not lock or (decision != 0 and self.previous_decision != 0)
+        fault = gap or not lock or escape or (decision != 0 and self.previous_decision != 0)
         self.previous_decision = decision
         delayed_hold = self.hold_history[0]
         previous_hold = self.hold_history[-1]
@@ -494,7 +509,7 @@ class Channel:
         self.grid_index += 1
         level = registers[EQ_LEVEL]
         z = self.equalizer.step(sample.y, level, registers[CH_CONTROL] & 4, registers[EQ_MU_SHIFT], sample.gap,
-                                sample.lock)
+                                sample.lock, sample.escape)
         self.z_stream.append(z)
         self.lock_stream.append(sample.lock)
 
diff --git a/model/waveform.py b/model/waveform.py
index 088c841..27a241a 100644
--- a/model/waveform.py
+++ b/model/waveform.py
@@ -31,6 +31,7 @@ READER_DEFAULTS = {
     "speed_changes": [],
     "burst_replays": [],
     "late_d_bursts": [],
+    "pulse": "lorentzian",
 }
 
 
@@ -66,6 +67,16 @@ def dibit(u):
     return transition(u - 0.5) - transition(u - 1.5)
 
 
+def raised_cosine(u):
+    """Pulse one grid sample wide at half height."""
+    return np.where(np.abs(u) < 1.0, 0.5 * (1.0 + np.cos(np.pi * u)), 0.0)
+
+
+def pr4_dibit(u):
+    """The specification's PR4 dibit, +1 at the stripe and -1 two grid samples later."""
+    return raised_cosine(u) - raised_cosine(u - 2.0)
+
+
 def _pulse_peak():
     u = np.linspace(-1.0, 2.0, 30001)
     return dibit(u).max()
@@ -203,6 +214,13 @@ def reader_signal(reader, cycles, rng):
     frames = int(max(position.max(), 0) // FRAME) + 2
     stripes, moved = stripe_positions(reader, frames)
 
+    if reader["pulse"] == "lorentzian":
+        shape, peak = dibit, PULSE_PEAK
+    elif reader["pulse"] == "pr4":
+        shape, peak = pr4_dibit, 1.0
+    else:
+        raise ValueError(f"unknown pulse {reader['pulse']}")
+
     signal = np.zeros(cycles)
     order = np.argsort(position, kind="stable")
     ordered = position[order]
@@ -216,8 +234,8 @@ def reader_signal(reader, cycles, rng):
         if shifted:
             u = u - offset[index]
         near = np.abs(u) < PULSE_REACH
-        signal[index[near]] += dibit(u[near])
-    signal *= reader["amplitude"] / PULSE_PEAK
+        signal[index[near]] += shape(u[near])
+    signal *= reader["amplitude"] / peak
 
     for cycle, length in reader["dropouts"]:
         signal[int(cycle):int(cycle) + int(length)] = 0.0
diff --git a/tests/test_model.py b/tests/test_model.py
index a1c1887..b2a3321 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -122,6 +122,45 @@ def test_fault_holds_adaptation_for_255_samples(fault, held):
     assert equalizer_run(start + fault + zeros(held + 1) + LONE) == MOVED
 
 
+def test_half_sample_error_holds_adaptation_for_255_samples():
+    for held, taps in ((250, model.reset_taps()), (251, MOVED)):
+        equalizer = model.Equalizer()
+        for y, gap, lock in zeros(300):
+            equalizer.step(y, 256, True, 4, gap, lock)
+        equalizer.step(0, 256, True, 4, False, True, True)
+        for y, gap, lock in zeros(held) + LONE:
+            equalizer.step(y, 256, True, 4, gap, lock)
+        assert equalizer.taps == taps
+
+
+# TIMING LOOP ERROR
+# Opposite decisions in a row within a factor of two of each other move the smaller sample onto the
+# crossing by its own size. Outside that the Mueller-Mueller error stands.
+
+@pytest.mark.parametrize("previous, current, error", [
+    ((128, 1), (-128, -1), 128),
+    ((120, 1), (-130, -1), 120),
+    ((130, 1), (-120, -1), -120),
+    ((-100, -1), (190, 1), 100),
+    ((200, 1), (-90, -1), 110),
+    ((256, 1), (0, 0), 0),
+    ((128, 1), (128, 1), 0),
+])
+def test_phase_error(previous, current, error):
+    assert model.phase_error(previous[0], previous[1], current[0], current[1]) == error
+
+
+def test_reader_half_a_sample_off_acquires():
+    reader = {"pulse": "pr4", "amplitude": 256, "start": 100.48}
+    _, data = waveform.reader_signal(reader, 8 * 1920, np.random.default_rng(3))
+    channel = model.Channel(0)
+    for index, x in enumerate(data):
+        channel.push(int(x), index == 0)
+    frames = [record for record in channel.records if record >> 62 == 1]
+    assert len(frames) >= 6
+    assert all(not (record >> 60) & 1 for record in frames[1:6])
+
+
 # CASE HELPERS
 
 class FlaggedChannel(model.Channel):
