diff --git a/model/bwp_model.py b/model/bwp_model.py
index 4ef59c4..c89d055 100644
--- a/model/bwp_model.py
+++ b/model/bwp_model.py
@@ -9,6 +9,7 @@ ZONES = 32
 LABELS = 64
 MAX_RUNS = 12
 READY_DELAY = 450
+ALARM_HOLD = 16
 
 AREA_MAX = (1 << 14) - 1
 DEFICIT_MAX = (1 << 18) - 1
diff --git a/model/gen_cases.py b/model/gen_cases.py
index 3272b0c..75999c9 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -345,8 +345,8 @@ def finish(name, stim, max_runs, expect=None, root=CASES):
     write_hex(os.path.join(folder, "readback.hex"), chip.readback_words(), 5,
               0x10000)
     write_hex(os.path.join(folder, "alarm.hex"), chip.alarms, 8, 0xFFFFFFFF)
-    write_hex(os.path.join(folder, "meta.hex"), [len(stim), chip.ready], 8,
-              0xFFFFFFFF)
+    write_hex(os.path.join(folder, "meta.hex"),
+              [len(stim), chip.ready, model.ALARM_HOLD], 8, 0xFFFFFFFF)
 
     records = sum(len(packets) for _, packets in chip.record_groups)
     print(f"{name}: {len(stim)} words, {chip.line_index} lines, "
diff --git a/model/test_model.py b/model/test_model.py
index 3788564..78cdeb0 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -1,6 +1,7 @@
 """Hand-worked examples for the reference model"""
 
 import bwp_model as model
+import gen_cases
 
 
 def table(bases):
@@ -157,3 +158,14 @@ def test_register_wrap_and_readback():
     assert chip.readback_packets == [[0x3000, 0x1234, 0x00],
                                      [0x3001, 0xDCBA, 0xFE],
                                      [0x303E, 0x0111, 0x00]]
+
+
+def test_case_meta_carries_alarm_hold(tmp_path):
+    stim = gen_cases.Stim()
+    stim.reset()
+    stim.wait_ready()
+    stim.idle(8)
+    gen_cases.finish("idle", stim, model.MAX_RUNS, root=str(tmp_path))
+    meta = model.read_hex(str(tmp_path / "idle" / "meta.hex"))
+    assert meta[0] == len(stim)
+    assert meta[2:] == [model.ALARM_HOLD, 0xFFFFFFFF]
diff --git a/tb/bwp_chip_tb.sv b/tb/bwp_chip_tb.sv
index c04317f..74da269 100644
--- a/tb/bwp_chip_tb.sv
+++ b/tb/bwp_chip_tb.sv
@@ -537,9 +537,11 @@ module bwp_chip_tb;
 
     // A listed pair must see the alarm high within ALARM_BOUND of the
     // pix_clk edge that samples it, every rise needs a listed pair in the
-    // bound before it, every pulse lasts at least eight clk cycles, and the
-    // alarm falls within nine clk cycles after the bound of the last pair.
+    // bound before it, every pulse lasts at least the case's alarm hold in
+    // clk cycles, and the alarm falls within the hold plus one clk cycle
+    // after the bound of the last pair.
     realtime alarm_bound      = 0.0;
+    int      alarm_hold       = 0;
     realtime alarm_due [$];
     int      alarm_due_index [$];
     realtime last_listed_time = -1.0e9;
@@ -557,7 +559,7 @@ module bwp_chip_tb;
             end
             if (alarm) begin
                 alarm_high++;
-                if ($realtime - last_listed_time > alarm_bound + 9.0 * clk_period)
+                if ($realtime - last_listed_time > alarm_bound + (alarm_hold + 1) * clk_period)
                     fail($sformatf("alarm still high %0.1f ns after the last listed pair",
                                    $realtime - last_listed_time));
                 while (alarm_due.size() > 0 && alarm_due[0] < $realtime) begin
@@ -565,7 +567,7 @@ module bwp_chip_tb;
                     void'(alarm_due_index.pop_front());
                 end
             end
-            if (!alarm && alarm_previous && alarm_high < 8)
+            if (!alarm && alarm_previous && alarm_high < alarm_hold)
                 fail($sformatf("alarm pulse of %0d clk cycles", alarm_high));
             if (alarm_due.size() > 0 && $realtime > alarm_due[0] + alarm_bound) begin
                 fail($sformatf("case %s: alarm not high within %0.1f ns of listed pair %0d",
@@ -915,8 +917,20 @@ module bwp_chip_tb;
 
     // Case files
 
+    // Take the alarm hold from word 2 of the case's meta.hex
+    task automatic take_alarm_hold(input string name, output bit found);
+        found = 1'b0;
+        if (meta[2] == 32'hFFFFFFFF || meta[2] == 32'h0) begin
+            fail($sformatf("case %s: meta.hex has no alarm hold word (word 2)", name));
+            return;
+        end
+        alarm_hold = int'(meta[2]);
+        found = 1'b1;
+    endtask
+
     task automatic load_case(input string name, output bit loaded);
         string folder;
+        bit    found;
 
         loaded = 1'b0;
         folder = {case_root, "/", name};
@@ -928,6 +942,7 @@ module bwp_chip_tb;
         readback_expect[0] = 17'h10000;
         alarm_expect[0]    = 32'hFFFFFFFF;
         meta[0]            = 32'hFFFFFFFF;
+        meta[2]            = 32'hFFFFFFFF;
         $readmemh({folder, "/stim.hex"}, stim);
         $readmemh({folder, "/zone.hex"}, zone_expect);
         $readmemh({folder, "/record.hex"}, record_expect);
@@ -968,6 +983,9 @@ module bwp_chip_tb;
         end
         if (meta[0] != 32'(stim_words))
             fail($sformatf("case %s: meta gives %0d stim words, the file has %0d", name, meta[0], stim_words));
+        take_alarm_hold(name, found);
+        if (!found)
+            return;
         for (int a = 1; a < alarm_pairs; a++)
             if (alarm_expect[a] <= alarm_expect[a - 1]) begin
                 fail($sformatf("case %s: alarm pairs out of order at entry %0d", name, a));
@@ -980,8 +998,8 @@ module bwp_chip_tb;
         if (record_words > 0)
             open_record_group();
         loaded = 1'b1;
-        $display("bench: case %s: %0d stim words, %0d zone, %0d record and %0d readback packets, %0d alarm pairs",
-                 name, stim_words, zone_words / 65, record_words / 5, readback_words / 3, alarm_pairs);
+        $display("bench: case %s: %0d stim words, %0d zone, %0d record and %0d readback packets, %0d alarm pairs, alarm hold %0d clk cycles",
+                 name, stim_words, zone_words / 65, record_words / 5, readback_words / 3, alarm_pairs, alarm_hold);
     endtask
 
     // Place of the idle gap: a line start at least 600 words after the
@@ -1182,6 +1200,14 @@ module bwp_chip_tb;
         int current;
         int last;
         int first;
+        bit found;
+
+        // Take the alarm hold from the workload case, as this run has no case
+        meta[2] = 32'hFFFFFFFF;
+        $readmemh({case_root, "/workload/meta.hex"}, meta);
+        take_alarm_hold("workload", found);
+        if (!found)
+            return;
 
         case_name = "exhaust";
         directed  = 1'b1;
diff --git a/tb/core_alarm_tb.sv b/tb/core_alarm_tb.sv
index 86b2383..ef73217 100644
--- a/tb/core_alarm_tb.sv
+++ b/tb/core_alarm_tb.sv
@@ -9,7 +9,6 @@ module core_alarm_tb;
     localparam int  ALARM_MAX    = 1 << 18;
     localparam int  META_MAX     = 16;
     localparam int  LATENCY_MAX  = 24;
-    localparam int  STRETCH      = 8;
     localparam int  STOP_WORDS   = 100;
     localparam int  ERROR_PRINTS = 25;
     localparam real PIX_PERIOD   = 10.0;
@@ -127,6 +126,7 @@ module core_alarm_tb;
     int          alarm_high   = 0;
     bit          alarm_previous = 1'b0;
     int          pulses       = 0;
+    int          alarm_hold   = 0;
     bit          checking     = 1'b0;
 
     always @(posedge clk)
@@ -173,7 +173,8 @@ module core_alarm_tb;
 
     // The first rise gives the fixed latency L (at most 24 cycles). From
     // then on the alarm must be high exactly in the cycles that lie L to
-    // L + 7 cycles after the read of some listed pair.
+    // L + hold - 1 cycles after the read of some listed pair, with the hold
+    // taken from the case.
     always @(negedge clk) begin
         if (checking && rst_n) begin
             bit expected;
@@ -202,7 +203,7 @@ module core_alarm_tb;
                     void'(due_index.pop_front());
                 end
             end
-            if (!alarm && alarm_previous && alarm_high < STRETCH)
+            if (!alarm && alarm_previous && alarm_high < alarm_hold)
                 fail($sformatf("alarm pulse of %0d cycles", alarm_high));
             if (due_edge.size() > 0 && edge_count > due_edge[0] + LATENCY_MAX) begin
                 fail($sformatf("alarm not high %0d cycles after the FIFO read of stim word %0d", LATENCY_MAX, due_index[0]));
@@ -214,13 +215,13 @@ module core_alarm_tb;
             if (latency >= 0) begin
                 expected = 1'b0;
                 foreach (history[h])
-                    if (history[h] + latency <= edge_count && edge_count < history[h] + latency + STRETCH)
+                    if (history[h] + latency <= edge_count && edge_count < history[h] + latency + alarm_hold)
                         expected = 1'b1;
                 if (alarm != expected)
                     fail($sformatf("alarm %b, expected %b with L = %0d (last listed read %0d cycles before)",
                                    alarm, expected, latency, edge_count - last_listed));
             end
-            while (history.size() > 0 && history[0] + LATENCY_MAX + STRETCH + 2 < edge_count)
+            while (history.size() > 0 && history[0] + LATENCY_MAX + alarm_hold + 2 < edge_count)
                 void'(history.pop_front());
             alarm_previous = alarm;
         end
@@ -275,6 +276,7 @@ module core_alarm_tb;
         alarm_expect[0] = 32'hFFFFFFFF;
         meta[0] = 32'h0;
         meta[1] = 32'h0;
+        meta[2] = 32'hFFFFFFFF;
         $readmemh({folder, "/stim.hex"}, stim);
         $readmemh({folder, "/alarm.hex"}, alarm_expect);
         $readmemh({folder, "/meta.hex"}, meta);
@@ -283,8 +285,16 @@ module core_alarm_tb;
         while (alarm_pairs < ALARM_MAX && alarm_expect[alarm_pairs] != 32'hFFFFFFFF)
             alarm_pairs++;
         stop_at = line_end_stop();
-        $display("bench: case %s: %0d stim words, %0d alarm pairs, ready from word %0d, clk period %0.3f ns",
-                 case_name, stim_words, alarm_pairs, meta[1], clk_period);
+
+        // Take the alarm hold from the case
+        if (meta[2] == 32'hFFFFFFFF || meta[2] == 32'h0) begin
+            $display("ERROR case %s: %s/meta.hex has no alarm hold word (word 2)", case_name, folder);
+            $display("BENCH FAIL (no alarm hold in the case)");
+            $finish;
+        end
+        alarm_hold = int'(meta[2]);
+        $display("bench: case %s: %0d stim words, %0d alarm pairs, ready from word %0d, alarm hold %0d cycles, clk period %0.3f ns",
+                 case_name, stim_words, alarm_pairs, meta[1], alarm_hold, clk_period);
         if (stop_at < 0)
             fail("the case has no thin window at column 1,023 followed by a stop");
         else
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index dae897b..6783a38 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -166,7 +166,9 @@ not edit``, and an end marker as its last word.
      - 32 bits
      - ``ffffffff``
      - Word 0 the number of stim words, end marker excluded. Word 1 the first
-       stim index that the model accepts after the last reset.
+       stim index that the model accepts after the last reset. Word 2 the
+       alarm hold, the least number of ``clk`` cycles that ``alarm`` stays
+       high after its rise (``ALARM_HOLD`` in the model).
 
 Timing assumptions
 ------------------
diff --git a/tests/cases/alternate/meta.hex b/tests/cases/alternate/meta.hex
index 84db43a..c701b8b 100644
--- a/tests/cases/alternate/meta.hex
+++ b/tests/cases/alternate/meta.hex
@@ -1,4 +1,5 @@
 // Generated by model/gen_cases.py from model/bwp_model.py; do not edit
 00004ff3
 000001c8
+00000010
 ffffffff
diff --git a/tests/cases/comb/meta.hex b/tests/cases/comb/meta.hex
index 1c109e0..57a02bb 100644
--- a/tests/cases/comb/meta.hex
+++ b/tests/cases/comb/meta.hex
@@ -1,4 +1,5 @@
 // Generated by model/gen_cases.py from model/bwp_model.py; do not edit
 00006859
 000001c8
+00000010
 ffffffff
diff --git a/tests/cases/config/meta.hex b/tests/cases/config/meta.hex
index 2f9357d..ab901eb 100644
--- a/tests/cases/config/meta.hex
+++ b/tests/cases/config/meta.hex
@@ -1,4 +1,5 @@
 // Generated by model/gen_cases.py from model/bwp_model.py; do not edit
 00004aa2
 000001c8
+00000010
 ffffffff
diff --git a/tests/cases/formation/meta.hex b/tests/cases/formation/meta.hex
index a50b2c6..fc0a102 100644
--- a/tests/cases/formation/meta.hex
+++ b/tests/cases/formation/meta.hex
@@ -1,4 +1,5 @@
 // Generated by model/gen_cases.py from model/bwp_model.py; do not edit
 00003fb3
 000001c8
+00000010
 ffffffff
diff --git a/tests/cases/history/meta.hex b/tests/cases/history/meta.hex
index 54c0303..cc5d1a7 100644
--- a/tests/cases/history/meta.hex
+++ b/tests/cases/history/meta.hex
@@ -1,4 +1,5 @@
 // Generated by model/gen_cases.py from model/bwp_model.py; do not edit
 0000681b
 000001c8
+00000010
 ffffffff
diff --git a/tests/cases/lineend/meta.hex b/tests/cases/lineend/meta.hex
index ebb7155..fb8f087 100644
--- a/tests/cases/lineend/meta.hex
+++ b/tests/cases/lineend/meta.hex
@@ -1,4 +1,5 @@
 // Generated by model/gen_cases.py from model/bwp_model.py; do not edit
 00004ad5
 000001c8
+00000010
 ffffffff
diff --git a/tests/cases/merges/meta.hex b/tests/cases/merges/meta.hex
index b3d5fb6..eb5af12 100644
--- a/tests/cases/merges/meta.hex
+++ b/tests/cases/merges/meta.hex
@@ -1,4 +1,5 @@
 // Generated by model/gen_cases.py from model/bwp_model.py; do not edit
 00003fcd
 000001c8
+00000010
 ffffffff
diff --git a/tests/cases/pressure/meta.hex b/tests/cases/pressure/meta.hex
index bbec448..a402d00 100644
--- a/tests/cases/pressure/meta.hex
+++ b/tests/cases/pressure/meta.hex
@@ -1,4 +1,5 @@
 // Generated by model/gen_cases.py from model/bwp_model.py; do not edit
 0000b1f5
 000001c8
+00000010
 ffffffff
diff --git a/tests/cases/relabel/meta.hex b/tests/cases/relabel/meta.hex
index 819ba3b..8704d2b 100644
--- a/tests/cases/relabel/meta.hex
+++ b/tests/cases/relabel/meta.hex
@@ -1,4 +1,5 @@
 // Generated by model/gen_cases.py from model/bwp_model.py; do not edit
 00006059
 000001c8
+00000010
 ffffffff
diff --git a/tests/cases/reset/meta.hex b/tests/cases/reset/meta.hex
index 6b8da26..c69a188 100644
--- a/tests/cases/reset/meta.hex
+++ b/tests/cases/reset/meta.hex
@@ -1,4 +1,5 @@
 // Generated by model/gen_cases.py from model/bwp_model.py; do not edit
 0000affb
 000080de
+00000010
 ffffffff
diff --git a/tests/cases/saturate/meta.hex b/tests/cases/saturate/meta.hex
index f1133b2..ad74b8a 100644
--- a/tests/cases/saturate/meta.hex
+++ b/tests/cases/saturate/meta.hex
@@ -1,4 +1,5 @@
 // Generated by model/gen_cases.py from model/bwp_model.py; do not edit
 000047c9
 000001c8
+00000010
 ffffffff
diff --git a/tests/cases/short/meta.hex b/tests/cases/short/meta.hex
index eeff694..204d89e 100644
--- a/tests/cases/short/meta.hex
+++ b/tests/cases/short/meta.hex
@@ -1,4 +1,5 @@
 // Generated by model/gen_cases.py from model/bwp_model.py; do not edit
 00004518
 000001c8
+00000010
 ffffffff
diff --git a/tests/cases/squares/meta.hex b/tests/cases/squares/meta.hex
index 729844b..a217485 100644
--- a/tests/cases/squares/meta.hex
+++ b/tests/cases/squares/meta.hex
@@ -1,4 +1,5 @@
 // Generated by model/gen_cases.py from model/bwp_model.py; do not edit
 00003fdd
 000001c8
+00000010
 ffffffff
diff --git a/tests/cases/stopclose/meta.hex b/tests/cases/stopclose/meta.hex
index 2b11d3b..2364571 100644
--- a/tests/cases/stopclose/meta.hex
+++ b/tests/cases/stopclose/meta.hex
@@ -1,4 +1,5 @@
 // Generated by model/gen_cases.py from model/bwp_model.py; do not edit
 00005069
 000001c8
+00000010
 ffffffff
diff --git a/tests/cases/workload/meta.hex b/tests/cases/workload/meta.hex
index 0765b66..9cc64d2 100644
--- a/tests/cases/workload/meta.hex
+++ b/tests/cases/workload/meta.hex
@@ -1,4 +1,5 @@
 // Generated by model/gen_cases.py from model/bwp_model.py; do not edit
 0000532c
 000001c8
+00000010
 ffffffff
