diff --git a/model/gen_cases.py b/model/gen_cases.py
index 43328bd..6e05c50 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -212,7 +212,7 @@ def run_reader(reader, valid, data, registers, events, cycles, tap_cycles=()):
             control = control | 8 if freezes[cycle] else control & ~8
             segment.channel.registers[model.CH_CONTROL] = control
             registers.channel[reader][model.CH_CONTROL] = control
-        if dropped[cycle]:
+        if dropped[cycle] or not valid[cycle]:
             gap = True
         if halted[cycle]:
             continue
diff --git a/tests/test_model.py b/tests/test_model.py
index d6b4a7e..8b2bc54 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -522,3 +522,28 @@ def test_record_times_out_after_waiting_while_enabled(frames, disabled, invalid)
     records = {entry["seq"]: entry for entry in map(frame_fields, channel.records) if entry["frame"]}
     assert not records[before.seq]["invalid"]
     assert records[waiting.seq]["invalid"] == invalid
+
+
+# ADC VALID PAUSES
+
+def test_valid_pause_invalidates_its_frame():
+    """A pause of the ADC's valid is lost tape: the frame that holds it carries a gap and is invalid, and
+    every valid frame keeps the tape's position."""
+    case = run_case(CASES / "valid_pause")
+    tolerance = case.scenario["tolerance"]["position"]
+    for reader, settings in enumerate(case.readers):
+        pauses = [cycle for cycle, length in settings["valid_gaps"]]
+        records = frame_records(case, reader)
+        truth = [int(line[:4], 16) for line in gen_cases.true_values(case, reader)]
+        lines = case.records(reader)
+        paused = 0
+        for frame, start, end in frame_cycles(case, reader):
+            if any(start < cycle < end for cycle in pauses):
+                paused += 1
+                assert frame.gap, f"reader {reader} frame {frame.seq} holds a pause without a gap"
+                assert records[frame.seq]["invalid"]
+        assert paused == len(pauses)
+        for index, record in enumerate(lines):
+            fields = frame_fields(record)
+            if fields["frame"] and not fields["invalid"]:
+                assert abs(fields["position"] - truth[index]) <= tolerance, f"reader {reader} record {index}"
