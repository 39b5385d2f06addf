diff --git a/model/gen_cases.py b/model/gen_cases.py
index c4d0089..43328bd 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -114,6 +114,31 @@ def drop_windows(events, reader, cycles):
     return windows
 
 
+def halted_cycles(events, reader, cycles, restarts):
+    """ADC cycles in which the channel of this reader is disabled or its core held in reset.
+
+    Its clock is stopped there, so a record that waits for its spacing does not age. The old channel
+    of a core reset gets no further cycles, because the reset has cleared its waiting record.
+    """
+    halted = np.zeros(cycles, dtype=bool)
+    disabled_at = None
+    for event in sorted(events, key=lambda item: item["cycle"]):
+        kind = event["kind"]
+        cycle = int(event["cycle"])
+        if kind == "core_reset":
+            end = cycle + int(event.get("length", 0)) + CORE_RESET_TAIL
+            restart = min((start for start in restarts if start >= end), default=cycles)
+            halted[max(0, cycle):restart] = True
+        elif kind == "disable" and event.get("reader") == reader:
+            disabled_at = cycle
+        elif kind == "enable" and event.get("reader") == reader and disabled_at is not None:
+            halted[max(0, disabled_at):cycle + ENABLE_TAIL] = True
+            disabled_at = None
+    if disabled_at is not None:
+        halted[max(0, disabled_at):] = True
+    return halted
+
+
 def core_restarts(events, valid):
     """Restart cycle after each core reset, and whether it is exact.
 
@@ -161,6 +186,7 @@ def run_reader(reader, valid, data, registers, events, cycles, tap_cycles=()):
     for start, end in windows:
         dropped[max(0, start):min(cycles, end)] = True
     restarts = core_restarts(events, valid)
+    halted = halted_cycles(events, reader, cycles, restarts)
     freezes = freeze_changes(events, reader)
 
     segments = []
@@ -188,8 +214,10 @@ def run_reader(reader, valid, data, registers, events, cycles, tap_cycles=()):
             registers.channel[reader][model.CH_CONTROL] = control
         if dropped[cycle]:
             gap = True
+        if halted[cycle]:
             continue
-        if not valid[cycle]:
+        if dropped[cycle] or not valid[cycle]:
+            segment.channel.idle()
             continue
         sample = segment.channel.push(int(data[cycle]), gap)
         gap = False
diff --git a/model/ssc_model.py b/model/ssc_model.py
index 617590c..31a5928 100644
--- a/model/ssc_model.py
+++ b/model/ssc_model.py
@@ -390,6 +390,17 @@ class Channel:
     SLIPS_TO_UNLOCK = 3
     PASSES_TO_RELOCK = 2
 
+    # spacing wait, in core cycles while enabled
+    # The design counts the wait from the end of the record job to the detection of the stripe, and the
+    # model from the frame close to the sample at which it finds the stripe. RECORD_JOB is the difference
+    # for a refined frame (the job with its six rereads, less the later detection), which puts the model's
+    # limit within a few cycles of the design's at steps 1.25 and 2.0. The job of an unrefined frame is
+    # about 110 cycles shorter and is not timed here, so a wait that ends within about 120 core cycles
+    # below the limit can time out on the design and not in the model.
+    CORE_PER_ADC = 2
+    SPACING_WAIT = 16383
+    RECORD_JOB = 123
+
     def __init__(self, channel_id, registers=None, taps=None):
         self.channel_id = channel_id
         self.registers = dict(CHANNEL_RESET)
@@ -419,6 +430,8 @@ class Channel:
         self.last_a0 = 0
         self.spacing_inside = None
         self.waiting = None
+        self.core_cycle = 0
+        self.waiting_since = 0
 
         self.buffers = [[None] * self.BUFFER_SAMPLES, [None] * self.BUFFER_SAMPLES]
         self.tags = [None, None]
@@ -450,6 +463,7 @@ class Channel:
         return bool(self.registers[CH_CONTROL] & 8)
 
     def push(self, x, gap):
+        self.advance(1)
         registers = self.registers
         control = registers[CH_CONTROL]
         self.input_count += 1
@@ -462,6 +476,17 @@ class Channel:
             self.grid(sample)
         return sample
 
+    def idle(self, cycles=1):
+        """ADC cycles without a sample while the channel is enabled."""
+        self.advance(cycles)
+
+    def advance(self, cycles):
+        self.core_cycle += self.CORE_PER_ADC * cycles
+        waited = self.core_cycle - self.waiting_since
+        if self.waiting is not None and waited >= self.SPACING_WAIT + self.RECORD_JOB:
+            frame, self.waiting = self.waiting, None
+            self.make_records(frame, False)
+
     def grid(self, sample):
         registers = self.registers
         m = self.grid_index
@@ -548,6 +573,9 @@ class Channel:
             self.make_records(frame, self.spacing_inside)
 
     def boundary(self, j_b):
+        # The frame that the previous boundary closed has finished by now, so its spacing is not lost: the
+        # trellis puts two boundaries at least 50 grid samples apart, and a frame starts 64 samples after
+        # its boundary, which reaches here 15 samples late.
         self.first_stripe = True
         self.spacing_inside = None
         if self.boundary_count > 0:
@@ -585,6 +613,7 @@ class Channel:
             self.make_records(frame, self.spacing_inside)
         else:
             self.waiting = frame
+            self.waiting_since = self.core_cycle
 
     def end_of_samples(self):
         """The samples stop for good. A record that waits for the next frame's first stripe times out invalid."""
diff --git a/model/waveform.py b/model/waveform.py
index 39b7197..088c841 100644
--- a/model/waveform.py
+++ b/model/waveform.py
@@ -129,7 +129,9 @@ def pattern_jumps(reader):
     A burst replay [frame, spacing] jumps back to just before the first D stripe of that frame as soon
     as the burst has ended, and plays its four stripes again with spacing grid samples between them, by
     a jump forward after each stripe. The replayed burst is a burst of four right after a burst of four,
-    so it marks a frame boundary, and the frame that it closes is about 100 grid samples long.
+    so it marks a frame boundary, and the frame that it closes is about 43 + 3 spacing grid samples
+    long. A frame listed again plays its D burst once more after the replay before, which closes
+    another short frame right after the first.
 
     Every jump is a whole number of grid samples, so the grid keeps its phase.
     """
@@ -146,15 +148,20 @@ def pattern_jumps(reader):
             stripes = [frame * FRAME + origin + 20 * i + d for i in range(count)]
             moves.append((frame, 0, stripes[0] - 2 * PULSE_REACH, -int(delay)))
             moves.append((frame, 1, stripes[-1] + BURST_END + 1, int(delay)))
+    replays = {}
     for frame, spacing in reader["burst_replays"]:
         if not 3 <= spacing <= 20:
             raise ValueError(f"burst replay of frame {frame}: spacing {spacing} outside 3 to 20")
         stripes = [frame * FRAME + origin + 20 * i + d for i in range(count)]
         at = stripes[-1] + BURST_END + REPLAY_GAP - 1
-        moves.append((frame, 2, at, round(stripes[0] - REPLAY_LEAD - at)))
+
+        # a further replay of the same frame takes the kinds after those of the replay before it
+        kind = 2 + count * replays.get(frame, 0)
+        replays[frame] = replays.get(frame, 0) + 1
+        moves.append((frame, kind, at, round(stripes[0] - REPLAY_LEAD - at)))
         if spacing != 20:
             for i in range(count - 1):
-                moves.append((frame, 3 + i, stripes[i] + REPLAY_AFTER, 20 - spacing))
+                moves.append((frame, kind + 1 + i, stripes[i] + REPLAY_AFTER, 20 - spacing))
     frames = {}
     for frame, kind, _, _ in moves:
         frames.setdefault(frame, set()).add(kind > 1)
diff --git a/tests/test_model.py b/tests/test_model.py
index 7869272..d6b4a7e 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -426,3 +426,99 @@ def test_late_d_bursts_put_frame_starts_after_the_first_stripe():
         assert frame.length == pytest.approx(960, abs=1)
         assert abs(record["position"] - expected) <= 2 * 68
     assert sum(record["invalid"] for _, record in frames if record) == 2
+
+
+# FIRST-STRIPE SPACING OF A FRAME BEFORE A SHORT FRAME
+
+class ScriptedDetector:
+    """Detector stand-in that gives a stripe decision at each listed index and 0 elsewhere."""
+
+    def __init__(self, stripes):
+        self.stripes = set(stripes)
+        self.index = -model.Detector.LATENCY
+
+    def step(self, z, level):
+        p = self.index
+        self.index += 1
+        return int(p in self.stripes)
+
+
+def pattern_stripes(origin):
+    """Stripe indices of one frame of the pattern at a lateral offset of 0 and a PPM bit of 0."""
+    stripes = []
+    for start, count, _ in waveform.BURSTS:
+        for i in range(count):
+            shift = -waveform.PPM_SHIFT if start < 480 and i in (1, 3) else 0
+            stripes.append(origin + start + 20 * i + shift)
+    return stripes
+
+
+def scripted_records(stripes, length):
+    """Frame records of a channel whose detector gives these stripes, at step 2.0 with lock and no gap."""
+    channel = model.Channel(0)
+    channel.detector = ScriptedDetector(stripes)
+    for m in range(length):
+        channel.grid(model.GridSample(0, ((2 * m) << 10) & ((1 << 26) - 1), False, True, 2 * m))
+    return channel.frames, {entry["seq"]: entry for entry in map(frame_fields, channel.records) if entry["frame"]}
+
+
+def replay_after_frame(spacing):
+    """Frames and records of a pattern whose frame 3 ends in a D burst replayed right after the boundary,
+    with its stripes spacing apart, and whose next frame keeps only the D stripe 960 samples after the
+    first replayed one, as a dropout of its A, B and C bursts leaves it."""
+    stripes = []
+    for frame in range(4):
+        stripes += pattern_stripes(960 * frame)
+    replayed = stripes[-1] + model.Channel.BURST_GAP + 1
+    stripes += [replayed + spacing * i for i in range(4)]
+    stripes += [replayed + 960 + 20 * i for i in range(4)]
+    return scripted_records(stripes, 5 * 960)
+
+
+def test_frame_before_the_shortest_frame_keeps_its_own_spacing():
+    """The trellis keeps stripes at least 3 grid samples apart, so the shortest frame that a replayed D
+    burst can close is 50 grid samples. Its closing boundary reaches burst timing 15 samples later, one
+    sample after the frame has started and the frame before it has closed. That frame is then judged by
+    the spacing from its A0 to the first replayed stripe, not by the 960 that follows the short frame."""
+    frames, records = replay_after_frame(3)
+    lengths = [frame.length for frame in frames]
+    short = lengths.index(50)
+    before = frames[short - 1]
+    assert before.length == 960
+    assert [len(burst) for burst in before.bursts] == [5, 5, 4, 4]
+    assert not records[frames[short - 2].seq]["invalid"]
+    assert records[before.seq]["invalid"]
+    assert records[frames[short].seq]["invalid"]
+
+
+# SPACING WAIT
+
+def paused_channel(pause, events=()):
+    """Reader 0 at step 2.0 with a valid gap that starts 64.5 grid samples after F[3], once frame 2 has closed
+    and before the first stripe of frame 3 is sampled."""
+    reader = {"step": 2.0, "lateral": 4.0, "start": 100, "valid_gaps": [[7470, pause]]}
+    cycles = 30000
+    valid, data = waveform.reader_signal(reader, cycles, np.random.default_rng([41, 0]))
+    registers = gen_cases.RegisterState([(model.CHANNEL_BASE[0] + model.STEP, 1 << 30), (model.CONFIG, 1)])
+    segment, = gen_cases.run_reader(0, valid, data, registers, list(events), cycles)
+    frames = segment.channel.frames
+    assert segment.grid_cycles[frames[3].start] < 7470 < segment.grid_cycles[frames[3].bursts[0][0]]
+    return segment.channel
+
+
+@pytest.mark.parametrize("frames, disabled, invalid", [(4, 0, False), (5, 0, True), (5, 2400, False)])
+def test_record_times_out_after_waiting_while_enabled(frames, disabled, invalid):
+    """A pause of whole frames of tape keeps the first-stripe spacing of frame 2 at 960, so only its wait can
+    make it invalid. Four frames (15,360 core cycles) leave the wait below the limit and five (19,200) take it
+    past, unless the reader is disabled for part of the pause, which stops the count."""
+    events = []
+    if disabled:
+        events = [{"kind": "disable", "cycle": 9470, "reader": 0},
+                  {"kind": "enable", "cycle": 9470 + disabled, "reader": 0}]
+    channel = paused_channel(frames * waveform.FRAME * 2, events)
+    before, waiting = channel.frames[1:3]
+    assert waiting.measures is not None
+    assert channel.frames[3].bursts[0][0] - waiting.bursts[0][0] == waveform.FRAME
+    records = {entry["seq"]: entry for entry in map(frame_fields, channel.records) if entry["frame"]}
+    assert not records[before.seq]["invalid"]
+    assert records[waiting.seq]["invalid"] == invalid
