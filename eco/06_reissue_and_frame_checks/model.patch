diff --git a/model/acquisition.py b/model/acquisition.py
index 4e88c85..c8415bb 100644
--- a/model/acquisition.py
+++ b/model/acquisition.py
@@ -1,4 +1,5 @@
-# usage: python3 model/acquisition.py [--plain] [--slower] [--phases | --steps | --lateral | --fractions | --levels]
+# usage: python3 model/acquisition.py [--plain] [--slower]
+#                                     [--phases | --steps | --lateral | --fractions | --levels | --step-write | --trap]
 #                                     [--readers N] [--workers N] [--seed N]
 import argparse
 from multiprocessing import Pool
@@ -278,6 +279,114 @@ def spans(indices, readers):
     return " ".join(text)
 
 
+STEP_WRITE_READERS = (
+    # speed step to, lateral offset, amplitude, pulse width, DC offset, noise
+    (1.94, 0.66, 284, 1.18, -29.0, 0.1),
+    (1.94, -13.58, 260, 1.15, -34.2, 1.6),
+    (2.06, -16.68, 287, 1.13, 28.1, 3.3),
+)
+STEP_WRITE_FRAMES = (20, 21, 22, 23, 24)
+
+
+def run_step_write(job):
+    """Frame records after a STEP write for the new speed, 12 to 16 frames after a 3% step at frame 8."""
+    seed, (step_to, lateral, amplitude, width, dc_offset, noise), write_frame = job
+    rng = np.random.default_rng(seed)
+    reader = {"pulse": "pr4", "amplitude": amplitude, "width": width, "dc_offset": dc_offset, "noise": noise,
+              "lateral": lateral, "step": STEP, "start": rng.uniform(0, waveform.FRAME),
+              "speed_changes": [(int(8 * waveform.FRAME * STEP), step_to, int(waveform.FRAME * STEP))]}
+    write = int(8 * waveform.FRAME * STEP + (write_frame - 8) * waveform.FRAME * step_to)
+    cycles = int(8 * waveform.FRAME * STEP + 46 * waveform.FRAME * step_to)
+    _, data = waveform.reader_signal(reader, cycles, rng)
+    channel = Reader()
+    for index, x in enumerate(data):
+        if index == write:
+            channel.write_register(ssc_model.STEP, round(step_to * (1 << 29)))
+        channel.push(int(x), index == 0)
+    return [valid for cycle, valid in sorted(channel.outcomes) if cycle > write]
+
+
+def step_write_table(args, pool):
+    readers = args.readers or 8
+    jobs = [(index, reader, frame) for reader in STEP_WRITE_READERS for frame in STEP_WRITE_FRAMES
+            for index in range(readers)]
+    results = pool.map(run_step_write, jobs)
+
+    print(f"3% speed step at frame 8 and STEP written for the new speed at frames {STEP_WRITE_FRAMES[0]} to "
+          f"{STEP_WRITE_FRAMES[-1]}, three readers, {readers} tape positions each; frame records after the write.")
+    print()
+    rows = []
+    for series, reader in enumerate(STEP_WRITE_READERS):
+        runs = results[series * len(STEP_WRITE_FRAMES) * readers:(series + 1) * len(STEP_WRITE_FRAMES) * readers]
+        invalid = [run.count(False) for run in runs]
+        late = [max((index for index, valid in enumerate(run) if not valid), default=-1) + 1 for run in runs]
+        rows.append((f"{reader[0]:.2f}, {reader[1]:.2f}", str(len(runs)),
+                     f"{min(run.count(True) for run in runs)} to {max(run.count(True) for run in runs)}",
+                     f"{min(len(run) for run in runs)} to {max(len(run) for run in runs)}",
+                     str(max(invalid)), str(max(late))))
+    print_table(("Step, lateral", "Runs", "Valid", "Records", "Most invalid", "Last invalid record"), rows)
+
+
+TRAP_READERS = (
+    # lateral offset, amplitude, pulse width, DC offset, noise
+    (-18.502, 273, 0.91, 38.5, 0.6),
+    (-4.474, 236, 1.04, -27.1, 3.0),
+    (8.495, 256, 1.00, -5.8, 2.0),
+    (6.505, 237, 1.07, -17.7, 0.4),
+)
+
+
+def run_trap(job):
+    """Frame records at a constant lateral offset near half a grid sample, with the watchdog's shifts."""
+    seed, (lateral, amplitude, width, dc_offset, noise) = job
+    rng = np.random.default_rng(seed)
+    reader = {"pulse": "pr4", "amplitude": amplitude, "width": width, "dc_offset": dc_offset, "noise": noise,
+              "lateral": lateral, "step": STEP, "start": rng.uniform(0, waveform.FRAME)}
+    cycles = int((FRAMES + 1) * waveform.FRAME * STEP)
+    _, data = waveform.reader_signal(reader, cycles, rng)
+    channel = Reader()
+    shifts = []
+    shift_grid = channel.loop.shift_grid
+    channel.loop.shift_grid = lambda: shifts.append(channel.input_count) or shift_grid()
+    for index, x in enumerate(data):
+        channel.push(int(x), index == 0)
+    truth = (480 + 2 * lateral) / 960 * 65536
+    frames = [record for record in channel.records if record >> 62 == 1]
+    errors = [((record >> 16) & 0xFFFF) - truth for record in frames if not (record >> 60) & 1]
+    valid = [valid for _, valid in sorted(channel.outcomes)]
+    run = next((index for index in range(len(valid) - RUN + 1) if all(valid[index:index + RUN])), None)
+    return len(valid), valid.count(True), run, 0 if run is None else valid[run:].count(False), len(shifts), errors[3:]
+
+
+def trap_table(args, pool):
+    readers = args.readers or 40
+    jobs = [((args.seed, 7, series, index), reader) for series, reader in enumerate(TRAP_READERS)
+            for index in range(readers)]
+    results = pool.map(run_trap, jobs)
+
+    print(f"Nominal speed, every register at reset, constant lateral offset, {readers} tape positions each, "
+          f"{FRAMES} frames.")
+    print()
+    rows = []
+    for series, reader in enumerate(TRAP_READERS):
+        runs = results[series * readers:(series + 1) * readers]
+        rows.append((f"{reader[0]:.3f}", f"{sum(run[1] for run in runs)} of {sum(run[0] for run in runs)}",
+                     str(sum(1 for run in runs if run[0] == 0)), str(sum(1 for run in runs if run[2] is None)),
+                     str(sum(run[3] for run in runs)), str(sum(1 for run in runs if run[4]))))
+    print_table(("Lateral", "Valid frames", "No record", "Never five in a row", "Lost after", "Shifted"), rows)
+    print()
+    for shifted in (False, True):
+        errors = np.array([error for run in results if bool(run[4]) == shifted for error in run[5]])
+        label = "with a shift" if shifted else "without a shift"
+        records = [run[0] for run in results if bool(run[4]) == shifted]
+        if records:
+            print(f"Frame records {label}: {min(records)} to {max(records)} in {FRAMES} frames, "
+                  f"{len(records)} readers.")
+        if errors.size:
+            print(f"Position error {label}: {np.sqrt(np.mean(errors ** 2)):.0f} rms, "
+                  f"{np.max(np.abs(errors)):.0f} at worst, {errors.size} frames after the first three.")
+
+
 def print_table(heading, rows):
     widths = [max(len(cell) for cell in column) for column in zip(heading, *rows)]
     rule = "  ".join("=" * width for width in widths)
@@ -298,6 +407,8 @@ def main():
     parser.add_argument("--lateral", action="store_true", help="valid frames and position at fractional lateral offsets")
     parser.add_argument("--fractions", action="store_true", help="frames kept at lateral offsets near half a sample")
     parser.add_argument("--levels", action="store_true", help="frames kept at raised GAIN with EQ_LEVEL to match")
+    parser.add_argument("--step-write", action="store_true", help="frames after a STEP write that follows a 3% step")
+    parser.add_argument("--trap", action="store_true", help="readers with one group of bursts half a sample off")
     parser.add_argument("--readers", type=int, help="readers per row (48 for a speed error, 24 with --plain)")
     parser.add_argument("--workers", type=int, default=4, choices=range(1, 9))
     parser.add_argument("--seed", type=int, default=1)
@@ -314,6 +425,10 @@ def main():
             fraction_table(args, pool)
         elif args.levels:
             level_table(args, pool)
+        elif args.step_write:
+            step_write_table(args, pool)
+        elif args.trap:
+            trap_table(args, pool)
         else:
             speed_table(args, pool)
 
diff --git a/model/ssc_model.py b/model/ssc_model.py
index d971fd6..c270ce6 100644
--- a/model/ssc_model.py
+++ b/model/ssc_model.py
@@ -180,10 +180,21 @@ class TimingLoop:
         self.score = 0
         self.lock = False
         self.clear_countdown = 0
-
-    def clear_lock(self):
-        """Clears the lock score before the error of the fourth grid sample from now."""
+        self.frequency_armed = None
+        self.frequency_step = None
+        self.shift_countdown = 0
+
+    def shift_grid(self):
+        """Moves the grid a quarter of a grid sample later, with the kick of the fourth grid sample from now."""
+        self.shift_countdown = self.CLEAR_DELAY
+
+    def clear_lock(self, spacing_error=None):
+        """Clears the lock score before the error of the fourth grid sample from now. With a spacing error,
+        the first valid error from then on also steps the integrator by that error times STEP / 1024, with
+        STEP as it is at the clear."""
         self.clear_countdown = self.CLEAR_DELAY
+        if spacing_error is not None:
+            self.frequency_armed = spacing_error
 
     def update_lock(self, error, lock_thr):
         if abs(error) < lock_thr:
@@ -226,18 +237,30 @@ class TimingLoop:
             self.y_previous = y
             self.s_before = self.s_previous
             self.s_previous = s
+            shift = False
+            if self.shift_countdown:
+                self.shift_countdown -= 1
+                shift = not self.shift_countdown
             if self.clear_countdown:
                 self.clear_countdown -= 1
                 if not self.clear_countdown:
                     self.score = 0
                     self.lock = False
+                    if self.frequency_armed is not None:
+                        self.frequency_step = (self.frequency_armed * step) >> 10
+                    self.frequency_armed = None
             if valid:
                 self.update_lock(error, lock_thr)
             if valid and loop_enable:
-                self.integrator = sat(self.integrator + (error << ki), 32)
+                correction = self.frequency_step or 0
+                self.integrator = sat(self.integrator + correction + (error << ki), 32)
                 self.kick = clamp(error << kp, -(1 << 27), 1 << 27)
             else:
                 self.kick = 0
+            if shift:
+                self.kick += step >> 2
+            if valid:
+                self.frequency_step = None
             sample = GridSample(y, (n << 10) | mu, self.gap_pending, self.lock, n, escape)
             self.gap_pending = False
         else:
@@ -264,7 +287,7 @@ class Equalizer:
         # samples before the reset count as faults
         self.hold_history = deque([self.ADAPT_HOLD] * self.HOLD_DELAY, maxlen=self.HOLD_DELAY)
 
-    def step(self, y, level, adapt_enable, mu_shift, gap, lock, escape=False):
+    def step(self, y, level, adapt_enable, mu_shift, gap, lock, escape=False, reset=False):
         taps = self.taps
         history = self.y_history
         history.appendleft(y)
@@ -282,7 +305,9 @@ class Equalizer:
         previous_hold = self.hold_history[-1]
         self.hold_history.append(self.ADAPT_HOLD if fault else max(previous_hold - 1, 0))
 
-        if adapt_enable and delayed_hold == 0:
+        if adapt_enable and reset:
+            taps[:] = reset_taps(len(taps))
+        elif adapt_enable and delayed_hold == 0:
             old_error = self.error_history[0]
             rounding = (1 << (mu_shift - 1)) if mu_shift else 0
             for i in range(len(taps)):
@@ -429,6 +454,10 @@ class Channel:
     SPACING_SHORTEST = 959
     SPACING_LONGEST = 961
     SLIPS_TO_UNLOCK = 3
+    SPACING_SLIPS_TO_RESTART = 2
+    SPACING_SLIPS = (958, 962)           # half a grid sample in each of the four burst gaps
+    WATCH_SAMPLES = 2048
+    SHIFT_LEAD = 64
     PASSES_TO_RELOCK = 2
 
     # spacing wait, in core cycles while enabled
@@ -466,6 +495,12 @@ class Channel:
         self.frame = None
         self.start_gaps = []
         self.slips = 0
+        self.spacing_slip = False
+        self.spacing_slips = 0
+        self.closed_gap = True
+        self.watch_count = 0
+        self.watch_bursts = False
+        self.shift_target = None
         self.relock_wait = False
         self.relock_passes = 0
         self.first_stripe = True
@@ -534,8 +569,15 @@ class Channel:
         m = self.grid_index
         self.grid_index += 1
         level = registers[EQ_LEVEL]
+        # The grid moves and the taps take their reset values at the watchdog's index, if the loop is locked
+        # there, because the taps have fallen with the group of bursts that is no longer found.
+        shift = self.shift_target == m and sample.lock
+        if self.shift_target == m:
+            self.shift_target = None
         z = self.equalizer.step(sample.y, level, registers[CH_CONTROL] & 4, registers[EQ_MU_SHIFT], sample.gap,
-                                sample.lock, sample.escape)
+                                sample.lock, sample.escape, shift)
+        if shift:
+            self.loop.shift_grid()
         self.z_stream.append(z)
         self.lock_stream.append(sample.lock)
 
@@ -587,6 +629,29 @@ class Channel:
     # burst timing
 
     def burst_timing(self, p, decision):
+        boundaries = self.boundary_count
+        bursts = len(self.pending_bursts)
+        self.find_bursts(p, decision)
+        self.watch(p, self.boundary_count != boundaries, len(self.pending_bursts) != bursts)
+
+    def watch(self, p, boundary, burst_end):
+        """A lateral offset near half a grid sample can hold the loop with one group of bursts half a grid sample
+        off, where the equalizer's gain falls until that group is no longer found. Bursts without a frame
+        boundary for WATCH_SAMPLES detector indices move the grid a quarter of a grid sample, if the loop is
+        locked when the grid reaches index p + SHIFT_LEAD."""
+        if boundary:
+            self.watch_count = 0
+            self.watch_bursts = False
+            return
+        self.watch_bursts = self.watch_bursts or burst_end
+        self.watch_count += 1
+        if self.watch_count == self.WATCH_SAMPLES:
+            if self.watch_bursts:
+                self.shift_target = p + self.SHIFT_LEAD
+            self.watch_count = 0
+            self.watch_bursts = False
+
+    def find_bursts(self, p, decision):
         stripe = decision == 1 and self.previous_decision == 0
         self.previous_decision = decision
         if stripe:
@@ -618,6 +683,10 @@ class Channel:
         # frame that has started, up to the stripe itself, and none when the stripe comes before the start.
         if not self.pending_starts and any(m <= p for m in self.start_gaps):
             self.spacing_inside = False
+            self.spacing_slip = False
+        else:
+            self.spacing_error = spacing - 960
+            self.spacing_slip = spacing in self.SPACING_SLIPS
         if self.waiting is not None:
             frame, self.waiting = self.waiting, None
             self.make_records(frame, self.spacing_inside)
@@ -641,9 +710,17 @@ class Channel:
         sizes = [len(burst) for burst in frame.bursts]
         outside = not self.FRAME_SHORTEST <= frame.length <= self.FRAME_LONGEST
         self.slips = self.slips + 1 if outside and not frame.gap else 0
-        if self.slips == self.SLIPS_TO_UNLOCK:
-            self.slips = 0
-            self.loop.clear_lock()
+        # The spacing that the frame's first stripe closed belongs to the frame before this one.
+        spacing_slipped = self.spacing_slip and not self.closed_gap
+        self.closed_gap = frame.gap
+        self.spacing_slips = self.spacing_slips + 1 if spacing_slipped else 0
+        restart = self.spacing_slips == self.SPACING_SLIPS_TO_RESTART
+        if restart:
+            self.spacing_slips = 0
+        if self.slips == self.SLIPS_TO_UNLOCK or restart:
+            if self.slips == self.SLIPS_TO_UNLOCK:
+                self.slips = 0
+            self.loop.clear_lock(self.spacing_error if restart else None)
             self.relock_wait = True
             self.relock_passes = 0
         elif self.relock_wait:
diff --git a/model/waveform.py b/model/waveform.py
index 27a241a..f79cf9d 100644
--- a/model/waveform.py
+++ b/model/waveform.py
@@ -32,6 +32,7 @@ READER_DEFAULTS = {
     "burst_replays": [],
     "late_d_bursts": [],
     "pulse": "lorentzian",
+    "width": 1.0,
 }
 
 
@@ -72,9 +73,10 @@ def raised_cosine(u):
     return np.where(np.abs(u) < 1.0, 0.5 * (1.0 + np.cos(np.pi * u)), 0.0)
 
 
-def pr4_dibit(u):
-    """The specification's PR4 dibit, +1 at the stripe and -1 two grid samples later."""
-    return raised_cosine(u) - raised_cosine(u - 2.0)
+def pr4_dibit(u, width=1.0):
+    """The specification's PR4 dibit, +1 at the stripe and -1 two grid samples later, with pulses of the given
+    width at half height."""
+    return raised_cosine(u / width) - raised_cosine((u - 2.0) / width)
 
 
 def _pulse_peak():
@@ -217,7 +219,8 @@ def reader_signal(reader, cycles, rng):
     if reader["pulse"] == "lorentzian":
         shape, peak = dibit, PULSE_PEAK
     elif reader["pulse"] == "pr4":
-        shape, peak = pr4_dibit, 1.0
+        width = reader["width"]
+        shape, peak = (lambda u: pr4_dibit(u, width)), 1.0
     else:
         raise ValueError(f"unknown pulse {reader['pulse']}")
 
diff --git a/tests/test_model.py b/tests/test_model.py
index f74800d..82ff70a 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -215,6 +215,96 @@ def test_reader_with_stripes_half_a_sample_apart_keeps_its_frames(lateral, dc_of
     assert True in valid[:2] and all(valid[valid.index(True):])
 
 
+def test_reader_off_the_tape_by_two_samples_a_frame_leaves_the_false_lock():
+    """A loop about 0.2% off the tape slips half a grid sample in each burst gap, which the phase error
+    does not see. The first-stripe spacing shows it, and two such frames in a row step the integrator."""
+    reader = {"pulse": "pr4", "amplitude": 256, "step": 2.004, "dc_offset": 4.2, "lateral": -12.36,
+              "lateral_ripple": 11.2, "start": 590.6}
+    _, data = waveform.reader_signal(reader, 34 * 1920, np.random.default_rng(29))
+    channel = model.Channel(0)
+    for index, x in enumerate(data):
+        channel.push(int(x), index == 0)
+    frames = [record for record in channel.records if record >> 62 == 1]
+    valid = [not (record >> 60) & 1 for record in frames]
+    assert len(frames) >= 30
+    assert all(valid[8:])
+
+
+def test_step_write_after_a_speed_step_gives_valid_frames():
+    """After a 3% step that the loop does not follow, the integrator holds an error that puts the loop near
+    a false lock once STEP is written for the new speed."""
+    rng = np.random.default_rng(1)
+    reader = {"pulse": "pr4", "amplitude": 284, "width": 1.18, "dc_offset": -29.0, "noise": 0.1,
+              "lateral": 0.66, "step": 2.0, "start": rng.uniform(0, 960), "speed_changes": [(8 * 1920, 1.94, 1920)]}
+    write = int(8 * 1920 + 14 * 960 * 1.94)
+    cycles = write + int(32 * 960 * 1.94)
+    _, data = waveform.reader_signal(reader, cycles, rng)
+    channel = model.Channel(0)
+    starts = {}
+    for index, x in enumerate(data):
+        if index == write:
+            channel.write_register(model.STEP, round(1.94 * (1 << 29)))
+        channel.push(int(x), index == 0)
+        if channel.frame is not None:
+            starts.setdefault(channel.frame, index)
+    later = [record for record, frame in zip(channel.records, channel.record_frames)
+             if record >> 62 == 1 and starts[frame] > write]
+    valid = [not (record >> 60) & 1 for record in later]
+    assert len(valid) >= 28
+    assert all(valid[4:])
+
+
+@pytest.mark.parametrize("seed", [1, 2, 3])
+def test_reader_with_one_group_of_bursts_half_a_sample_off_finds_its_frames(seed):
+    """Pulses 0.91 grid samples wide at a lateral offset of -18.502 leave the B and D stripes half a grid
+    sample off where the A and C stripes sit at their usual point. The equalizer's gain falls there until
+    those stripes are no longer found, and the watchdog moves the grid and restores the taps."""
+    reader = {"pulse": "pr4", "amplitude": 273, "width": 0.91, "dc_offset": 38.5, "noise": 0.6,
+              "lateral": -18.502, "start": 800.0}
+    _, data = waveform.reader_signal(reader, 30 * 1920, np.random.default_rng(seed))
+    channel = model.Channel(0)
+    for index, x in enumerate(data):
+        channel.push(int(x), index == 0)
+    frames = [record for record in channel.records if record >> 62 == 1]
+    valid = [not (record >> 60) & 1 for record in frames]
+    assert len(frames) >= 24
+    assert all(valid)
+
+
+def test_watchdog_shifts_the_grid_a_quarter_sample_once_locked():
+    loop = model.TimingLoop()
+    step = 2 << 29
+    loop.shift_grid()
+    kicks = []
+    for _ in range(2 * loop.CLEAR_DELAY):
+        loop.step(0, False, step, True, 10, 14, 64, 32)
+        kicks.append(loop.kick)
+    assert kicks.count(step >> 2) == 1 and kicks.count(0) == len(kicks) - 1
+    loop.shift_grid()
+    for _ in range(2 * loop.CLEAR_DELAY):
+        loop.step(0, False, step, False, 10, 14, 64, 32)
+        assert loop.kick == 0
+
+
+def test_spacing_slips_step_the_integrator():
+    loop = model.TimingLoop()
+    loop.integrator = 1000
+    loop.clear_lock(2)
+    step = 2 << 29
+    for _ in range(loop.CLEAR_DELAY):
+        assert loop.frequency_step is None
+        loop.frequency_armed is not None or pytest.fail("the step was taken early")
+        loop.step(0, False, step, True, 10, 14, 64, 32)
+        loop.step(0, False, step, True, 10, 14, 64, 32)
+    assert loop.integrator == 1000
+    assert loop.frequency_step == (2 * step) >> 10
+    for value in (300, -300):
+        loop.step(value, False, step, True, 10, 14, 64, 32)
+    while loop.frequency_step is not None:
+        loop.step(300, False, step, True, 10, 14, 64, 32)
+    assert loop.integrator != 1000 and abs(loop.integrator - 1000 - ((2 * step) >> 10)) < (1 << 24)
+
+
 # CASE HELPERS
 
 class FlaggedChannel(model.Channel):
@@ -304,7 +394,7 @@ def test_unfollowed_ramp_gives_no_wrong_valid_frame():
     channel = model.Channel(0, {model.LOOP_GAIN: 0x0B11})
     clears = []
     clear_lock = channel.loop.clear_lock
-    channel.loop.clear_lock = lambda: clears.append(len(channel.frames)) or clear_lock()
+    channel.loop.clear_lock = lambda *step: clears.append(len(channel.frames)) or clear_lock(*step)
     gap = True
     for cycle in range(cycles):
         if valid[cycle]:
