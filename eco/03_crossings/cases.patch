diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index 2484292..4ebeaf7 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -80,6 +80,11 @@ case                bench runs                                  contents
 ``lock_clear``      directed ``lock_clear_disable``             three D bursts replayed after each of
                                                                 five frames of each reader, three short
                                                                 frames in a row that clear the lock
+``frame_end_gap``   ``adc_reset +case=frame_end_gap``           pauses of 1 to 3 ADC cycles of
+                                                                ``adcN_valid``, an ADC reset and a
+                                                                disable of reader 1, each between a
+                                                                frame start and the first stripe after
+                                                                it, at step 2.0
 ``model_smoke``     none                                        model only
 ==================  ==========================================  =========================================
 
@@ -205,9 +210,11 @@ keep its waits clear of that window.
 ``spacing_wait`` pauses each reader in a valid gap that starts about 65 grid
 samples after the start of frame 3, once frame 2 has closed and before the first
 stripe of frame 3 is sampled. A pause of whole frames of tape keeps the spacing
-of the waiting frame at 960, so only its wait can make it invalid. A valid gap
-flags no sample, so the frame that holds a pause stays valid, except on reader 1,
-whose enable flushes the sample FIFO and flags the next sample as a gap. Both
+of the waiting frame at 960. From release 1.4 on, every edge with ``adcN_valid``
+low flags the next sample as a gap, and that sample comes before the first
+stripe of frame 3, so the waiting frame is invalid whether or not its wait times
+out (specification, Burst timing). The wait is still exercised: the model
+reports its record as timed out only for the first pause of reader 0. Both
 events of reader 1 lie in its valid gap.
 
 ======  =====  ================  =======  =========================  ==========
@@ -217,14 +224,29 @@ reader  step   valid gap (ADC    frames   model's wait, core cycles  record
 0       2.0    7,470 + 9,600     5        19,548                     frame 2
                                                                      invalid
 0       2.0    20,910 + 7,680    4        15,708                     frame 4
-                                                                     valid
+                                                                     invalid
 1       1.25   5,262 + 9,600     8        14,626, disabled from      frame 2
-                                          7,262 to 9,662             valid
+                                          7,262 to 9,662             invalid
 ======  =====  ================  =======  =========================  ==========
 
-Without its disable reader 1 would wait 19,426 core cycles and time out. A model
-that lets a record wait until the stripe comes reports frame 2 of reader 0 valid,
-and the run fails on record 2 of reader 0.
+Without its disable reader 1 would wait 19,426 core cycles and time out.
+
+Gaps before the first stripe
+----------------------------
+
+Samples lost between a frame start ``F[f+1]`` and the first stripe after it
+shorten the spacing of frame ``f``, which is then invalid and unrefined. A pause
+of one or two ADC cycles at step 2.0 loses less than a grid sample and leaves
+the spacing inside 959 to 961, and a valid gap of exactly one frame of tape
+(1,920 ADC cycles) leaves it at 960, so only the gap flag can tell.
+``frame_end_gap`` places each of its events about 30 grid samples after a frame
+start of its reader: pauses of 1, 2 and 3 ADC cycles on both readers, a pause
+of 2 cycles 70 grid samples after the start (reader 0), an ADC reset inside a
+one-frame valid gap of both readers, and a disable and enable of reader 1
+inside another. The model reports nine frames invalid that only the gap flag
+makes invalid, among them the frames that hold the ADC reset (both readers)
+and the disable (reader 1) in their next frame. The case has no LPOS word, so
+it does not show the abort of a word in progress.
 
 Events in a valid gap
 ---------------------
@@ -361,6 +383,26 @@ grid samples, and every frame whose first-stripe spacing leaves 959 to 961
 grid samples is reported invalid, so the valid records stay within the
 check.
 
+Freeze and release
+------------------
+
+The model sets and clears the freeze bit of reader 0 at the event's ADC cycle,
+while the testbench writes ``CH_CONTROL`` once the register port is free. The
+``freeze`` run keeps the port busy for long stretches. From 1,500 ADC cycles
+after the freeze it reads the 512 words of the newer frozen buffer and 64 of the
+older one, about 20 ADC cycles a read, and from 800 cycles before the release
+it reads ``BUFFER_TAGS`` and 32 more words. A frame is stored only if the bit
+is clear at its start (specification, Frame buffer), so the release has to
+reach the channel between the same two frame starts of reader 0 on the design
+as in the model.
+
+With the release at ADC cycle 18,000 the write waited behind those reads and
+was carried out 600 to 1,100 cycles late, depending on the length of a register
+access, on either side of the start of frame 15. The release now lies at
+22,000, 640 cycles after a frame start of reader 0 and 560 before the next,
+and the reads end about 2,800 cycles before it. The case runs 25,900 ADC
+cycles, so that the two frames after the release give refined records.
+
 Lock bit at the end
 -------------------
 
diff --git a/tests/cases/frame_end_gap/scenario.json b/tests/cases/frame_end_gap/scenario.json
new file mode 100644
index 0000000..37aac50
--- /dev/null
+++ b/tests/cases/frame_end_gap/scenario.json
@@ -0,0 +1,85 @@
+{
+  "seed": 47,
+  "adc_cycles": 40000,
+  "config": [
+    [
+      1,
+      3
+    ]
+  ],
+  "events": [
+    {
+      "kind": "adc_reset",
+      "cycle": 24000,
+      "length": 6
+    },
+    {
+      "kind": "disable",
+      "cycle": 29600,
+      "reader": 1
+    },
+    {
+      "kind": "enable",
+      "cycle": 30800,
+      "reader": 1
+    }
+  ],
+  "readers": [
+    {
+      "step": 2.0,
+      "lateral": -5.0,
+      "start": 100,
+      "lpos_start": 40,
+      "valid_gaps": [
+        [
+          5463,
+          1
+        ],
+        [
+          11223,
+          2
+        ],
+        [
+          16983,
+          3
+        ],
+        [
+          22723,
+          1920
+        ],
+        [
+          30503,
+          2
+        ]
+      ]
+    },
+    {
+      "step": 2.0,
+      "lateral": 7.0,
+      "start": 580,
+      "lpos_start": 41,
+      "valid_gaps": [
+        [
+          8367,
+          3
+        ],
+        [
+          14127,
+          1
+        ],
+        [
+          19888,
+          2
+        ],
+        [
+          23707,
+          1920
+        ],
+        [
+          29467,
+          1920
+        ]
+      ]
+    }
+  ]
+}
diff --git a/tests/cases/freeze/scenario.json b/tests/cases/freeze/scenario.json
index 4a7ee55..e3f0892 100644
--- a/tests/cases/freeze/scenario.json
+++ b/tests/cases/freeze/scenario.json
@@ -1,6 +1,6 @@
 {
   "seed": 7,
-  "adc_cycles": 22300,
+  "adc_cycles": 25900,
   "config": [
     [
       68,
@@ -54,7 +54,7 @@
       "reader": 0
     },
     {
-      "cycle": 18000,
+      "cycle": 22000,
       "kind": "unfreeze",
       "reader": 0
     }
