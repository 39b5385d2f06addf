diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index 7fd065b..3978874 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -21,7 +21,8 @@ The reader waveform (``model/waveform.py``) uses a dibit pulse made of two
 Lorentzian transitions one grid sample apart with a PW50 of 1.5 grid
 samples. A reader with ``"pulse": "pr4"`` takes the specification's PR4
 dibit instead, two raised-cosine pulses one grid sample wide and two grid
-samples apart, with ``amplitude`` as their peak. A speed ripple has a period
+samples apart, with ``amplitude`` as their peak. Its ``width`` (1.0 when
+absent) scales the width of both pulses. A speed ripple has a period
 of 120,000 ADC cycles and a lateral ripple one of 150,000 ADC cycles. LPOS
 word ``v`` carries the sync ``0xFE`` followed by the seven base-15 digits of
 ``v``, most significant first.
@@ -96,6 +97,20 @@ case                bench runs                                  contents
                     ``+acquire_within=10 +keep_valid``          register at reset, lateral offsets 12.498
                                                                 (reader 0) and -10.455 (reader 1) grid
                                                                 samples, DC offsets 14 and -20 LSB
+``false_lock``      ``workload +case=false_lock``               PR4 dibit of 256, every channel register
+                    ``+acquire_within=10 +keep_valid``          at reset, tape steps 2.004 (reader 0)
+                                                                and 1.996 (reader 1), lateral offsets
+                                                                -12.36 and 19.61 swinging by 11.2 and
+                                                                14.3 grid samples, DC offsets 4.2 and
+                                                                13.8 LSB
+``lateral_trap``    ``workload +case=lateral_trap``             step 2.0, every channel register at
+                    ``+acquire_within=10 +keep_valid``          reset, PR4 dibit of 273 LSB with pulses
+                                                                0.91 grid samples wide at a lateral
+                                                                offset of -18.502 and DC offset 38.5 LSB
+                                                                (reader 0), and of 256 LSB at 8.495 and
+                                                                -5.8 LSB (reader 1)
+``frame_checks``    ``workload +case=frame_checks``             reader 0 of ``lateral_trap`` and reader 1
+                    ``+acquire_within=10 +keep_valid``          of ``false_lock``, with noise seed 29
 ``model_smoke``     none                                        model only
 ==================  ==========================================  =========================================
 
@@ -133,6 +148,24 @@ phase detector took its half-sample error at each of them, and the loop left
 the point after five to eleven valid frames, for frames whose spacing lay
 outside its window. The model now keeps every frame of both readers valid.
 
+``false_lock`` starts both readers about 0.2% off the tape. The loop then
+settles where it slips half a grid sample in each gap between bursts, the
+phase error stays small and the lock is set, but every first-stripe spacing
+is 958 or 962 grid samples. The spacing slip rule steps the integrator, and
+both readers give valid frames from their fifth frame record on.
+
+``lateral_trap`` puts the B and D stripes of both readers half a grid
+sample from the A and C stripes. The loop settles with the A and C stripes
+at their usual point, and the equalizer's gain falls until the B and D
+stripes are no longer found, so no frame boundary is found. The frame
+watchdog then moves the grid a quarter of a grid sample and restores the
+taps, and every frame record of both readers is valid.
+
+``frame_checks`` joins the trapped reader of ``lateral_trap`` on channel 0
+and the faster reader of ``false_lock`` on channel 1 in one case, so that
+one bench run of the design reaches both the frame watchdog and the
+spacing slip.
+
 With ``+acquire_within=N`` the testbench requires of every reader that the
 case enables five valid frame records in a row within its first ``N`` frame
 records, and with ``+keep_valid`` also every later frame record valid. LPOS
diff --git a/tests/cases/false_lock/scenario.json b/tests/cases/false_lock/scenario.json
new file mode 100644
index 0000000..e2ab22e
--- /dev/null
+++ b/tests/cases/false_lock/scenario.json
@@ -0,0 +1,49 @@
+{
+  "seed": 29,
+  "adc_cycles": 67200,
+  "config": [
+    [
+      1,
+      3
+    ]
+  ],
+  "readers": [
+    {
+      "step": 2.004,
+      "speed_ripple": 0.0,
+      "lateral": -12.36,
+      "lateral_ripple": 11.2,
+      "pulse": "pr4",
+      "amplitude": 256.0,
+      "dc_offset": 4.2,
+      "noise": 2.0,
+      "start": 590.6,
+      "lpos_start": 41,
+      "lpos_bit": 0,
+      "dropouts": [],
+      "phase_jumps": [],
+      "valid_gaps": []
+    },
+    {
+      "step": 1.996,
+      "speed_ripple": 0.0,
+      "lateral": 19.61,
+      "lateral_ripple": 14.3,
+      "pulse": "pr4",
+      "amplitude": 256.0,
+      "dc_offset": 13.8,
+      "noise": 2.0,
+      "start": 238.2,
+      "lpos_start": 42,
+      "lpos_bit": 0,
+      "dropouts": [],
+      "phase_jumps": [],
+      "valid_gaps": []
+    }
+  ],
+  "events": [],
+  "tolerance": {
+    "position": 64,
+    "velocity": 32
+  }
+}
diff --git a/tests/cases/frame_checks/scenario.json b/tests/cases/frame_checks/scenario.json
new file mode 100644
index 0000000..ac1a002
--- /dev/null
+++ b/tests/cases/frame_checks/scenario.json
@@ -0,0 +1,50 @@
+{
+  "seed": 29,
+  "adc_cycles": 67200,
+  "config": [
+    [
+      1,
+      3
+    ]
+  ],
+  "readers": [
+    {
+      "step": 2.0,
+      "speed_ripple": 0.0,
+      "lateral": -18.502,
+      "lateral_ripple": 0.0,
+      "pulse": "pr4",
+      "amplitude": 273.0,
+      "width": 0.91,
+      "dc_offset": 38.5,
+      "noise": 0.6,
+      "start": 800.0,
+      "lpos_start": 43,
+      "lpos_bit": 0,
+      "dropouts": [],
+      "phase_jumps": [],
+      "valid_gaps": []
+    },
+    {
+      "step": 1.996,
+      "speed_ripple": 0.0,
+      "lateral": 19.61,
+      "lateral_ripple": 14.3,
+      "pulse": "pr4",
+      "amplitude": 256.0,
+      "dc_offset": 13.8,
+      "noise": 2.0,
+      "start": 238.2,
+      "lpos_start": 42,
+      "lpos_bit": 0,
+      "dropouts": [],
+      "phase_jumps": [],
+      "valid_gaps": []
+    }
+  ],
+  "events": [],
+  "tolerance": {
+    "position": 64,
+    "velocity": 32
+  }
+}
\ No newline at end of file
diff --git a/tests/cases/lateral_trap/scenario.json b/tests/cases/lateral_trap/scenario.json
new file mode 100644
index 0000000..cb1b97d
--- /dev/null
+++ b/tests/cases/lateral_trap/scenario.json
@@ -0,0 +1,51 @@
+{
+  "seed": 31,
+  "adc_cycles": 67200,
+  "config": [
+    [
+      1,
+      3
+    ]
+  ],
+  "readers": [
+    {
+      "step": 2.0,
+      "speed_ripple": 0.0,
+      "lateral": -18.502,
+      "lateral_ripple": 0.0,
+      "pulse": "pr4",
+      "amplitude": 273.0,
+      "width": 0.91,
+      "dc_offset": 38.5,
+      "noise": 0.6,
+      "start": 800.0,
+      "lpos_start": 43,
+      "lpos_bit": 0,
+      "dropouts": [],
+      "phase_jumps": [],
+      "valid_gaps": []
+    },
+    {
+      "step": 2.0,
+      "speed_ripple": 0.0,
+      "lateral": 8.495,
+      "lateral_ripple": 0.0,
+      "pulse": "pr4",
+      "amplitude": 256.0,
+      "width": 1.0,
+      "dc_offset": -5.8,
+      "noise": 2.0,
+      "start": 100.0,
+      "lpos_start": 44,
+      "lpos_bit": 0,
+      "dropouts": [],
+      "phase_jumps": [],
+      "valid_gaps": []
+    }
+  ],
+  "events": [],
+  "tolerance": {
+    "position": 64,
+    "velocity": 32
+  }
+}
\ No newline at end of file
