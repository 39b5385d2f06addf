diff --git a/model/ssc_model.py b/model/ssc_model.py
index 31a5928..413aa06 100644
--- a/model/ssc_model.py
+++ b/model/ssc_model.py
@@ -423,6 +423,7 @@ class Channel:
         self.pending_starts = deque()
         self.boundary_count = 0
         self.frame = None
+        self.start_gaps = []
         self.slips = 0
         self.relock_wait = False
         self.relock_passes = 0
@@ -509,6 +510,7 @@ class Channel:
                 frame.bad = True
             if sample.gap:
                 frame.gap = True
+                self.start_gaps.append(m)
 
         decision = self.detector.step(z, level)
         self.burst_timing(m - Detector.LATENCY, decision)
@@ -531,6 +533,7 @@ class Channel:
             frame.buffer = seq & 1
             self.tags[frame.buffer] = seq
         self.frame = frame
+        self.start_gaps = []
         if previous is not None:
             previous.end_time = sample.time
             previous.end_input = sample.input_index
@@ -568,6 +571,12 @@ class Channel:
         spacing = (p - self.last_a0) & 0xFFFF
         self.last_a0 = p
         self.spacing_inside = self.SPACING_SHORTEST <= spacing <= self.SPACING_LONGEST
+
+        # Samples lost between the next frame's start and this stripe shorten the spacing by less than the
+        # window may show, so a gap flag there makes the frame before invalid. The flags are those of the
+        # frame that has started, up to the stripe itself, and none when the stripe comes before the start.
+        if not self.pending_starts and any(m <= p for m in self.start_gaps):
+            self.spacing_inside = False
         if self.waiting is not None:
             frame, self.waiting = self.waiting, None
             self.make_records(frame, self.spacing_inside)
diff --git a/tests/test_model.py b/tests/test_model.py
index 8b2bc54..a1c1887 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -506,22 +506,65 @@ def paused_channel(pause, events=()):
     return segment.channel
 
 
-@pytest.mark.parametrize("frames, disabled, invalid", [(4, 0, False), (5, 0, True), (5, 2400, False)])
-def test_record_times_out_after_waiting_while_enabled(frames, disabled, invalid):
-    """A pause of whole frames of tape keeps the first-stripe spacing of frame 2 at 960, so only its wait can
-    make it invalid. Four frames (15,360 core cycles) leave the wait below the limit and five (19,200) take it
-    past, unless the reader is disabled for part of the pause, which stops the count."""
+class WaitingChannel(model.Channel):
+    """Channel that notes the frames whose record timed out while waiting for the next first stripe."""
+
+    def __init__(self, *arguments, **keywords):
+        super().__init__(*arguments, **keywords)
+        self.timed_out = []
+
+    def advance(self, cycles):
+        waiting = self.waiting
+        super().advance(cycles)
+        if waiting is not None and self.waiting is None:
+            self.timed_out.append(waiting.seq)
+
+
+@pytest.mark.parametrize("frames, disabled, timed_out", [(4, 0, False), (5, 0, True), (5, 2400, False)])
+def test_record_times_out_after_waiting_while_enabled(frames, disabled, timed_out):
+    """A pause of whole frames of tape keeps the first-stripe spacing of frame 2 at 960. Four frames (15,360 core
+    cycles) leave the wait below the limit and five (19,200) take it past, unless the reader is disabled for part
+    of the pause, which stops the count. The pause flags the sample after it as a gap before the first stripe of
+    frame 3, so frame 2 is invalid whether or not its record timed out."""
     events = []
     if disabled:
         events = [{"kind": "disable", "cycle": 9470, "reader": 0},
                   {"kind": "enable", "cycle": 9470 + disabled, "reader": 0}]
-    channel = paused_channel(frames * waveform.FRAME * 2, events)
+    with pytest.MonkeyPatch.context() as patch:
+        patch.setattr(gen_cases.model, "Channel", WaitingChannel)
+        channel = paused_channel(frames * waveform.FRAME * 2, events)
     before, waiting = channel.frames[1:3]
     assert waiting.measures is not None
     assert channel.frames[3].bursts[0][0] - waiting.bursts[0][0] == waveform.FRAME
     records = {entry["seq"]: entry for entry in map(frame_fields, channel.records) if entry["frame"]}
     assert not records[before.seq]["invalid"]
-    assert records[waiting.seq]["invalid"] == invalid
+    assert records[waiting.seq]["invalid"]
+    assert (waiting.seq in channel.timed_out) == timed_out
+
+
+# GAP BEFORE THE NEXT FIRST STRIPE
+
+@pytest.mark.parametrize("pause, events", [
+    (1, []),
+    (2, []),
+    (waveform.FRAME * 2, [{"kind": "adc_reset", "cycle": 8370, "length": 6}]),
+    (waveform.FRAME * 2, [{"kind": "disable", "cycle": 7870, "reader": 0},
+                          {"kind": "enable", "cycle": 8870, "reader": 0}]),
+], ids=["pause_1", "pause_2", "adc_reset", "disable"])
+def test_gap_before_the_first_stripe_invalidates_the_frame_before(pause, events):
+    """Samples lost between F[3] and the first stripe of frame 3 shorten the spacing of frame 2, by less than the
+    spacing window shows for a short pause and by a whole frame of tape for the others. Frame 2 is invalid and
+    unrefined with zero fields, frame 3 holds the gap, and the frames around them stay valid."""
+    channel = paused_channel(pause, events)
+    frames = channel.frames
+    spacing = frames[3].bursts[0][0] - frames[2].bursts[0][0]
+    assert 959 <= spacing <= 961
+    records = {entry["seq"]: entry for entry in map(frame_fields, channel.records) if entry["frame"]}
+    raw = {(record >> 44) & 0xFFF: record for record in channel.records if record >> 62 == 1}
+    assert not records[frames[1].seq]["invalid"]
+    assert raw[frames[2].seq] == model.frame_record(0, 1, 1, 0, frames[2].seq, 0, 0)
+    assert frames[3].gap and records[frames[3].seq]["invalid"]
+    assert not records[frames[4].seq]["invalid"]
 
 
 # ADC VALID PAUSES
