diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index 071c2f1..2484292 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -38,7 +38,8 @@ Cases
 case                bench runs                                  contents
 ==================  ==========================================  =========================================
 ``workload``        ``workload``                                sample rate, refined frames, full history
-``link``            ``link_toggle``, ``link_random``            link stalls, queue overflow
+``link``            ``link``                                    link stalls with ready toggled, then
+                                                                random, queue overflow
 ``disable``         ``disable``                                 reader 1 disabled and enabled again,
                                                                 reader 0 disabled in step with a sample
 ``core_reset``      ``core_reset``                              core reset in a valid gap
@@ -63,6 +64,14 @@ case                bench runs                                  contents
                                                                 written tap set
 ``speed_slip``      ``speed_slip``                              step 2.0 to 2.2 on both readers, which the
                                                                 loop does not follow
+``short_frames``    ``short_frames``                            a replayed D burst closes a frame shorter
+                                                                than the record job of the frame before
+                                                                it (reader 1) or longer (reader 0), and
+                                                                two short frames in a row on both readers
+``spacing_wait``    ``spacing_wait``                            pauses of five and four frames of tape
+                                                                while a record waits (reader 0), and of
+                                                                eight frames with the reader disabled for
+                                                                part of it (reader 1)
 ``disable_sweep``   none                                        ``adapt_disable`` with adaptation off
 ``valid_pause``     directed ``adc_valid_pause``                pauses of 1 to 6 ADC cycles of
                                                                 ``adcN_valid`` inside bursts, between
@@ -84,6 +93,21 @@ the ramp. ``meta.hex`` carries the ratio (word 9 for reader 0, word 10 for
 reader 1, 16 fractional bits) and the first frame after the ramp (words 11
 and 12).
 
+Link stalls
+-----------
+
+The ``link`` run plays two patterns of ``pos_ready`` on one case of 36,000 ADC
+cycles. Up to ADC cycle 16,000 ready toggles every core cycle, with stalls from
+3,000 to 5,600 and from 11,000 to 13,600, which fill the record queues without
+overflow. After that ready is drawn at random, high with a probability of 5/8,
+with a stall from 19,000 to 21,600 and the long one from 24,000 to 32,000,
+which overflows both queues. The records are compared exactly until the long
+stall begins, and the testbench reads ``LINK_DROP0`` and ``LINK_DROP1`` as 0 at
+16,000 and again at 24,000. From there an expected record may be missing on the
+link if the next one carries the overflow flag. At the end each reader must
+have lost at least one record, ``LINK_DROP`` must hold the count of lost
+records, and the history must hold every record since reset.
+
 Replayed and late D bursts
 --------------------------
 
@@ -93,9 +117,10 @@ grid keeps its phase (``model/waveform.py``, ``pattern_jumps``):
 * ``burst_replays`` ``[[frame, spacing]]`` jumps back once the D burst of that
   frame has ended and plays its four stripes again, ``spacing`` grid samples
   apart. The replayed burst is a burst of four right after a burst of four, so
-  it marks a frame boundary and closes a frame of about 70 grid samples (at a
-  spacing of 10) while the record of the frame before it is still being made.
-  That frame and the short one are invalid.
+  it marks a frame boundary and closes a frame of about 43 + 3 ``spacing`` grid
+  samples (73 at a spacing of 10) while the record of the frame before it is
+  still being made. That frame and the short one are invalid. A frame listed
+  twice plays its D burst twice more and closes two short frames in a row.
 * ``late_d_bursts`` ``[[first, last, delay]]`` plays the D burst of each of these
   frames ``delay`` grid samples late and jumps forward again after it, so the A
   stripes keep their places. A frame start lies 104 samples after the last D
@@ -112,6 +137,95 @@ whole. The testbench requires of each reader a frame shorter than 200 grid
 samples with its invalid record, and 20 valid frames that start within four
 samples after a stripe.
 
+Both replays of ``lpos`` have a spacing of 4 and close frames of 55 (reader 0)
+and 54 (reader 1) grid samples. At a spacing of 3 reader 0 loses the replayed
+stripes. A frame that short lasts about 137 core cycles at step 1.25, less than
+the 152 of the record job of the frame before it, so its close report finds the
+record engine busy and waits in the pending count, 14 and 18 core cycles before
+the job ends. No other bench run takes that path on the present design.
+
+Short frames and the record job
+-------------------------------
+
+A frame's record waits for the first stripe after the boundary that closes the
+frame, and the boundary that closes the next frame must not change which stripe
+that is. On the present design the record job of a valid frame (velocity, six
+rereads with their fractions, position) takes 152 core cycles from the close
+report until the record can leave, and the close report comes about 46 grid
+samples after the boundary. A boundary that comes before the job is done
+therefore needs the next frame to be shorter than about ``46 + 76 / step`` grid
+samples, 107 at step 1.25 and 98 at step 1.45.
+
+``short_frames`` replays the D burst of pattern frame 3 once and that of pattern
+frame 9 twice on both readers, each at a spacing of 20. A replay closes a frame
+of 102 to 104 grid samples. The A, B and C bursts of the pattern frame after
+each replayed one are dropped (``dropouts`` from 30 grid samples before its A0
+to 600 after it). The first stripe after the short frames is then the D0 of
+that pattern frame, 960 grid samples after the last replayed D0 on the tape
+(959 to 961 as indices), so a frame judged by that spacing would pass. Only a
+spacing of 20 gives this, because the forward jumps of a closer replay move the
+next D burst 3 (20 - ``spacing``) samples nearer. The step sets where the job
+ends instead:
+
+==================  ======  ========  ======================================
+reader, pattern     step    short     boundary of the first short frame
+frame                       frames
+==================  ======  ========  ======================================
+reader 0, frame 3   1.45    103       12 core cycles (4 grid samples) after
+                                      the job is done
+reader 0, frame 9   1.45    103, 104  12 core cycles (4 grid samples) after
+reader 1, frame 3   1.25    102       14 core cycles (6 grid samples) before
+reader 1, frame 9   1.25    104, 103  8 core cycles (3 grid samples) before
+==================  ======  ========  ======================================
+
+The model judges the frame before each short frame by the spacing from its A0
+to the first replayed D0 and reports it invalid. The testbench requires of each
+reader a single frame shorter than 200 grid samples and a run of exactly two,
+each short frame with an invalid record and the frame before them with an
+invalid record too. On the burst timing of release 1.2 the frame before the
+single short frame of reader 1 is reported valid
+(``runs/bench-short-frames.rst``).
+
+Pauses and the spacing wait
+---------------------------
+
+A record that waits for its first-stripe spacing is made invalid once it has
+waited 16,383 core cycles while the channel is enabled. The model counts two
+core cycles for every ADC cycle in which the channel is enabled, with or without
+a sample, and stops the count while the reader is disabled or its core is in
+reset. The design starts its count when the record job is done. The model does
+not time the job, so it counts from the frame close and adds 123 core cycles for
+the job of a refined frame and the later detection of the stripe. For a refined
+frame this puts the model's limit within a few core cycles of the design's at
+steps 1.25 and 2.0. The job of an unrefined frame has no rereads and is about
+110 core cycles shorter, so a wait that the model puts less than about 120 core
+cycles below its limit of 16,506 can time out on the design alone. A case must
+keep its waits clear of that window.
+
+``spacing_wait`` pauses each reader in a valid gap that starts about 65 grid
+samples after the start of frame 3, once frame 2 has closed and before the first
+stripe of frame 3 is sampled. A pause of whole frames of tape keeps the spacing
+of the waiting frame at 960, so only its wait can make it invalid. A valid gap
+flags no sample, so the frame that holds a pause stays valid, except on reader 1,
+whose enable flushes the sample FIFO and flags the next sample as a gap. Both
+events of reader 1 lie in its valid gap.
+
+======  =====  ================  =======  =========================  ==========
+reader  step   valid gap (ADC    frames   model's wait, core cycles  record
+               cycles)           of tape
+======  =====  ================  =======  =========================  ==========
+0       2.0    7,470 + 9,600     5        19,548                     frame 2
+                                                                     invalid
+0       2.0    20,910 + 7,680    4        15,708                     frame 4
+                                                                     valid
+1       1.25   5,262 + 9,600     8        14,626, disabled from      frame 2
+                                          7,262 to 9,662             valid
+======  =====  ================  =======  =========================  ==========
+
+Without its disable reader 1 would wait 19,426 core cycles and time out. A model
+that lets a record wait until the stripe comes reports frame 2 of reader 0 valid,
+and the run fails on record 2 of reader 0.
+
 Events in a valid gap
 ---------------------
 
diff --git a/tests/cases/link/scenario.json b/tests/cases/link/scenario.json
index 3ec1757..04d94f1 100644
--- a/tests/cases/link/scenario.json
+++ b/tests/cases/link/scenario.json
@@ -1,6 +1,6 @@
 {
   "seed": 2,
-  "adc_cycles": 20000,
+  "adc_cycles": 36000,
   "config": [
     [
       68,
diff --git a/tests/cases/lpos/scenario.json b/tests/cases/lpos/scenario.json
index d94f985..022624f 100644
--- a/tests/cases/lpos/scenario.json
+++ b/tests/cases/lpos/scenario.json
@@ -33,7 +33,7 @@
       "burst_replays": [
         [
           1,
-          10
+          4
         ]
       ],
       "late_d_bursts": [
@@ -66,7 +66,7 @@
       "burst_replays": [
         [
           2,
-          10
+          4
         ]
       ],
       "late_d_bursts": [
diff --git a/pb/tests/cases/short_frames/scenario.json b/tests/cases/short_frames/scenario.json
new file mode 100644
index 0000000..4431240
--- /dev/null
+++ b/tests/cases/short_frames/scenario.json
@@ -0,0 +1,101 @@
+{
+  "seed": 22,
+  "adc_cycles": 18500,
+  "config": [
+    [
+      68,
+      778462822
+    ],
+    [
+      132,
+      671088640
+    ],
+    [
+      1,
+      3
+    ]
+  ],
+  "readers": [
+    {
+      "step": 1.45,
+      "speed_ripple": 0.0,
+      "lateral": 2.0,
+      "lateral_ripple": 0.0,
+      "amplitude": 300.0,
+      "dc_offset": 0.0,
+      "noise": 2.0,
+      "start": 100,
+      "lpos_start": 60,
+      "lpos_bit": 7,
+      "dropouts": [
+        [
+          5529,
+          914
+        ],
+        [
+          14180,
+          914
+        ]
+      ],
+      "phase_jumps": [],
+      "valid_gaps": [],
+      "burst_replays": [
+        [
+          3,
+          20
+        ],
+        [
+          9,
+          20
+        ],
+        [
+          9,
+          20
+        ]
+      ]
+    },
+    {
+      "step": 1.25,
+      "speed_ripple": 0.0,
+      "lateral": -3.0,
+      "lateral_ripple": 0.0,
+      "amplitude": 300.0,
+      "dc_offset": 0.0,
+      "noise": 2.0,
+      "start": 580,
+      "lpos_start": 500,
+      "lpos_bit": 11,
+      "dropouts": [
+        [
+          4167,
+          787
+        ],
+        [
+          11624,
+          788
+        ]
+      ],
+      "phase_jumps": [],
+      "valid_gaps": [],
+      "burst_replays": [
+        [
+          3,
+          20
+        ],
+        [
+          9,
+          20
+        ],
+        [
+          9,
+          20
+        ]
+      ]
+    }
+  ],
+  "events": [],
+  "tolerance": {
+    "position": 64,
+    "velocity": 32
+  }
+}
diff --git a/pb/tests/cases/spacing_wait/scenario.json b/tests/cases/spacing_wait/scenario.json
new file mode 100644
index 0000000..ee35459
--- /dev/null
+++ b/tests/cases/spacing_wait/scenario.json
@@ -0,0 +1,80 @@
+{
+  "seed": 41,
+  "adc_cycles": 36000,
+  "config": [
+    [
+      68,
+      1073741824
+    ],
+    [
+      132,
+      671088640
+    ],
+    [
+      1,
+      3
+    ]
+  ],
+  "readers": [
+    {
+      "step": 2.0,
+      "speed_ripple": 0.0,
+      "lateral": 4.0,
+      "lateral_ripple": 0.0,
+      "amplitude": 300.0,
+      "dc_offset": 0.0,
+      "noise": 2.0,
+      "start": 100,
+      "lpos_start": 0,
+      "lpos_bit": 0,
+      "dropouts": [],
+      "phase_jumps": [],
+      "valid_gaps": [
+        [
+          7470,
+          9600
+        ],
+        [
+          20910,
+          7680
+        ]
+      ]
+    },
+    {
+      "step": 1.25,
+      "speed_ripple": 0.0,
+      "lateral": -3.0,
+      "lateral_ripple": 0.0,
+      "amplitude": 300.0,
+      "dc_offset": 0.0,
+      "noise": 2.0,
+      "start": 580,
+      "lpos_start": 200,
+      "lpos_bit": 0,
+      "dropouts": [],
+      "phase_jumps": [],
+      "valid_gaps": [
+        [
+          5262,
+          9600
+        ]
+      ]
+    }
+  ],
+  "events": [
+    {
+      "cycle": 7262,
+      "kind": "disable",
+      "reader": 1
+    },
+    {
+      "cycle": 9662,
+      "kind": "enable",
+      "reader": 1
+    }
+  ],
+  "tolerance": {
+    "position": 64,
+    "velocity": 32
+  }
+}
