diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index aa0ba40..7fd065b 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -92,6 +92,10 @@ case                bench runs                                  contents
                     ``+acquire_within=20``                      register at reset, stripes 0.48 (reader
                                                                 0) and 0.49 (reader 1) grid samples from
                                                                 the first grid sample
+``lateral_half``    ``workload +case=lateral_half``             step 2.0, PR4 dibit of 256, every channel
+                    ``+acquire_within=10 +keep_valid``          register at reset, lateral offsets 12.498
+                                                                (reader 0) and -10.455 (reader 1) grid
+                                                                samples, DC offsets 14 and -20 LSB
 ``model_smoke``     none                                        model only
 ==================  ==========================================  =========================================
 
@@ -114,16 +118,26 @@ on. Each stripe then gives grid samples near +128, +128, -128 and -128, where
 the Mueller-Mueller error is 0. Up to release 1.5 the loop stays there, the
 detector misses stripes and the taps adapt to a wrong set, so reader 0 gives
 no record and reader 1 two invalid frame records in 30 frames. The phase
-detector of release 1.6 moves the loop to its usual point, and the model
-reports every frame valid from the second frame of reader 0 and the first of
-reader 1. The window is narrow. In the model of release 1.5 a start 0.44 or
-0.56 grid samples off acquires normally, and at 0.48 and 0.49 both readers
-still acquire with one of the noise seeds 1 to 8 (seed 4).
+detector moves the loop to its usual point once it has seen ten half-sample
+crossings in a row, and the model reports every frame valid from the first
+frame of reader 0 and the second of reader 1. The window is narrow. In the
+model of release 1.5 a start 0.44 or 0.56 grid samples off acquires
+normally, and at 0.48 and 0.49 both readers still acquire with one of the
+noise seeds 1 to 8 (seed 4).
+
+``lateral_half`` puts the B and D stripes about half a grid sample from the
+A and C stripes, with no lateral motion, at step 2.0 and with every channel
+register at reset. The loop's usual point then gives a half-sample crossing
+at every B and D stripe and none at the A and C stripes. In release 1.6 the
+phase detector took its half-sample error at each of them, and the loop left
+the point after five to eleven valid frames, for frames whose spacing lay
+outside its window. The model now keeps every frame of both readers valid.
 
 With ``+acquire_within=N`` the testbench requires of every reader that the
 case enables five valid frame records in a row within its first ``N`` frame
-records. LPOS records are not counted. The check comes on top of the record
-comparison and holds for any test.
+records, and with ``+keep_valid`` also every later frame record valid. LPOS
+records are not counted. The check comes on top of the record comparison and
+holds for any test.
 
 Link stalls
 -----------
@@ -370,18 +384,22 @@ of reader 1 at the end of the run. It also prints how far the taps of
 reader 0 move from the set written at the start. The testbench reads
 ``EQ_TAP`` of the reader after each disable, while its datapath clock is
 stopped, and of both readers after the drain. Reader 1, whose events all
-fall in valid gaps, must match the model exactly, and reader 0 within 800.
+fall in valid gaps, must match the model exactly, and reader 0 within 320.
 With adaptation on, the model's taps of reader 0 at the last disable must
-lie more than that tolerance from the start set.
-
-Both cases write the taps 0, 300, 4096, 300, 0, 0 to both readers before
-they are enabled. From them the model's taps adapt toward a set near -240,
--720, 4,230, -570, -330, 140, and those of reader 0 move by up to 1,144
-(989 at the last disable). After a disable in traffic the loop comes back
-at a phase that the model does not know and adapts while it settles again,
-so the design's taps of reader 0 drift from the model's. The tolerance of
-800 covers the design's spread, up to 761 over seeds 1 to 24. The model's
-own spread with the disables moved was not measured again for this set.
+lie more than twice that tolerance from the start set.
+
+From the reset taps a stripe at the loop's usual point gives two nonzero
+decisions in a row, which hold the adaptation. Both cases therefore write
+the taps 0, 0, 2650, 2650, 0, 0 to both readers before they are enabled.
+This is the ``1 + D`` filter that turns the dibit into the PR4 target,
+scaled so that a stripe's peak comes near ``EQ_LEVEL``. From it the model's
+taps adapt at once and settle within about 10,000 ADC cycles near
+160, -1,130, 2,270, 2,250, -1,130, 180, and those of reader 0 move by up to
+1,149. After a disable in traffic the loop comes back at a phase that the
+model does not know, and it may come back half a grid sample off its point,
+where the taps hold until the next disable. The tolerance of 320 covers the
+model's own spread (up to 245 when every disable and enable moves by up to 16
+ADC cycles, in 16 variants) and the design's (up to 214 over seeds 1 to 24).
 
 The testbench also counts the frame records of each reader between its
 events (a disable with its enable, or an ADC reset): at most two may be
diff --git a/tests/cases/adapt_disable/scenario.json b/tests/cases/adapt_disable/scenario.json
index 1894ee1..f74771a 100644
--- a/tests/cases/adapt_disable/scenario.json
+++ b/tests/cases/adapt_disable/scenario.json
@@ -18,15 +18,15 @@
     ],
     [
       81,
-      300
+      0
     ],
     [
       82,
-      4096
+      2650
     ],
     [
       83,
-      300
+      2650
     ],
     [
       84,
@@ -42,15 +42,15 @@
     ],
     [
       145,
-      300
+      0
     ],
     [
       146,
-      4096
+      2650
     ],
     [
       147,
-      300
+      2650
     ],
     [
       148,
diff --git a/tests/cases/disable_sweep/scenario.json b/tests/cases/disable_sweep/scenario.json
index a7158db..d35e755 100644
--- a/tests/cases/disable_sweep/scenario.json
+++ b/tests/cases/disable_sweep/scenario.json
@@ -26,15 +26,15 @@
     ],
     [
       81,
-      300
+      0
     ],
     [
       82,
-      4096
+      2650
     ],
     [
       83,
-      300
+      2650
     ],
     [
       84,
@@ -50,15 +50,15 @@
     ],
     [
       145,
-      300
+      0
     ],
     [
       146,
-      4096
+      2650
     ],
     [
       147,
-      300
+      2650
     ],
     [
       148,
diff --git a/tests/cases/lateral_half/scenario.json b/tests/cases/lateral_half/scenario.json
new file mode 100644
index 0000000..efc59e9
--- /dev/null
+++ b/tests/cases/lateral_half/scenario.json
@@ -0,0 +1,49 @@
+{
+  "seed": 23,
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
+      "lateral": 12.498,
+      "lateral_ripple": 0.0,
+      "pulse": "pr4",
+      "amplitude": 256.0,
+      "dc_offset": 14.0,
+      "noise": 2.0,
+      "start": 640.9,
+      "lpos_start": 41,
+      "lpos_bit": 0,
+      "dropouts": [],
+      "phase_jumps": [],
+      "valid_gaps": []
+    },
+    {
+      "step": 2.0,
+      "speed_ripple": 0.0,
+      "lateral": -10.455,
+      "lateral_ripple": 0.0,
+      "pulse": "pr4",
+      "amplitude": 256.0,
+      "dc_offset": -20.0,
+      "noise": 2.0,
+      "start": 801.4,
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
diff --git a/tests/cases/stress/scenario.json b/tests/cases/stress/scenario.json
index 901273b..cf6ab76 100644
--- a/tests/cases/stress/scenario.json
+++ b/tests/cases/stress/scenario.json
@@ -22,10 +22,6 @@
       71,
       540
     ],
-    [
-      70,
-      360
-    ],
     [
       128,
       2
