diff -ruN a/tb/vsa_tb_pkg.sv b/tb/vsa_tb_pkg.sv
--- a/tb/vsa_tb_pkg.sv
+++ b/tb/vsa_tb_pkg.sv
@@ -654,4 +654,41 @@
     endfunction
   endclass
 
+  // Event counter registers, which stop at the top of their range
+  localparam logic [15:0] COUNTER_TOP = 16'hFFFF;
+
+  typedef enum int {
+    WRITE_LOADS,
+    WRITE_CLEARS
+  } counter_write_e;
+
+  function automatic logic [15:0] counter_after(longint unsigned start, longint unsigned events);
+    return start + events >= COUNTER_TOP ? COUNTER_TOP : 16'(start + events);
+  endfunction
+
+  class vsa_counter;
+    string          name;
+    counter_write_e on_write;
+    logic [15:0]    value;
+
+    function new(string name, counter_write_e on_write);
+      this.name     = name;
+      this.on_write = on_write;
+      this.value    = '0;
+    endfunction
+
+    function void count(longint unsigned events = 1);
+      value = counter_after(value, events);
+    endfunction
+
+    // A write replaces the count, events of its own cycle included
+    function void write(logic [15:0] data);
+      value = on_write == WRITE_LOADS ? data : '0;
+    endfunction
+
+    function void reset();
+      value = '0;
+    endfunction
+  endclass
+
 endpackage
diff -ruN a/tb/lautoka_vsa_tb.sv b/tb/lautoka_vsa_tb.sv
--- a/tb/lautoka_vsa_tb.sv
+++ b/tb/lautoka_vsa_tb.sv
@@ -694,14 +694,14 @@
     int unsigned commits;
     commits = scoreboard.committed - commits_at_main_reset;
     $display("[%s] counters: %0d frames sent, %0d committed since the main reset", test_name, frames, commits);
-    reg_expect(TARGET_TOP, TOP_STARTED, frames[15:0], "frames started");
+    reg_expect(TARGET_TOP, TOP_STARTED, counter_after(0, frames), "frames started");
     reg_expect(TARGET_TOP, TOP_DROPPED_SOF, 16'd0, "frames dropped at sof");
     reg_expect(TARGET_TOP, TOP_DROPPED_ADMIT, 16'd0, "frames dropped by admission");
     reg_expect(TARGET_TOP, TOP_LAST_SLICES, last_slices[15:0], "last slices per line");
-    reg_expect(TARGET_EGRESS, EGRESS_COMMITTED, commits[15:0], "frames committed");
+    reg_expect(TARGET_EGRESS, EGRESS_COMMITTED, counter_after(0, commits), "frames committed");
     reg_expect(TARGET_EGRESS, EGRESS_ABORTED, 16'd0, "frames aborted");
     for (int s = 0; s < 8; s++)
-      reg_expect(s, SLICE_ADMITTED, admitted[s][15:0], $sformatf("slice %0d chunks admitted", s));
+      reg_expect(s, SLICE_ADMITTED, counter_after(0, admitted[s]), $sformatf("slice %0d chunks admitted", s));
   endtask
 
   // The link must spend every credit while words are waiting
@@ -822,8 +822,8 @@
     $display("[workload] %0d frames got an entry, %0d were dropped at in_sof", peak, value);
     if (peak + value != sent + 1)
       fail($sformatf("%0d frames started and %0d dropped at in_sof, %0d sent", peak, value, sent + 1));
-    reg_expect(TARGET_EGRESS, EGRESS_COMMITTED, scoreboard.committed[15:0], "frames committed");
-    reg_expect(TARGET_EGRESS, EGRESS_ABORTED, scoreboard.merge_aborts[15:0], "frames aborted");
+    reg_expect(TARGET_EGRESS, EGRESS_COMMITTED, counter_after(0, scoreboard.committed), "frames committed");
+    reg_expect(TARGET_EGRESS, EGRESS_ABORTED, counter_after(0, scoreboard.merge_aborts), "frames aborted");
 
     // Descriptor occupancy and macro reads
     peak = 0;
@@ -1227,10 +1227,10 @@
       if (value !== 16'h1)
         fail($sformatf("slice 3 status %h after a nonconforming chunk", value));
       reg_read(3, SLICE_NONCONFORMING, value);
-      if (value != count_before[1] + 1)
+      if (value != counter_after(count_before[1], 1))
         fail($sformatf("slice 3 nonconforming count went from %0d to %0d, expected one more", count_before[1], value));
       reg_read(0, SLICE_NONCONFORMING, value);
-      if (value != count_before[0] + 1)
+      if (value != counter_after(count_before[0], 1))
         fail($sformatf("slice 0 nonconforming count went from %0d to %0d with enforce clear, expected one more",
                        count_before[0], value));
       reg_write(3, SLICE_STATUS, 16'h1);
@@ -1337,7 +1337,8 @@
     // Nonconforming counts of every slice, whatever enforce was
     $display("[late_result] nonconforming chunks of every slice against the model");
     for (int s = 0; s < 8; s++)
-      reg_expect(s, SLICE_NONCONFORMING, nonconforming_model[s][15:0], $sformatf("slice %0d nonconforming chunks", s));
+      reg_expect(s, SLICE_NONCONFORMING, counter_after(0, nonconforming_model[s]),
+                 $sformatf("slice %0d nonconforming chunks", s));
     check_cases('{1, 3, 4});
   endtask
 
@@ -1668,9 +1669,9 @@
     blocked.label = "refused by a full slice 7";
     send_frame(blocked);
     idle_main(200);
-    reg_expect(TARGET_TOP, TOP_DROPPED_ADMIT, dropped_before + 16'd1, "frames dropped by admission");
-    reg_expect(6, SLICE_ADMITTED, admitted_before[6] + 16'd9, "slice 6 chunks admitted");
-    reg_expect(7, SLICE_ADMITTED, admitted_before[7] + 16'd8, "slice 7 chunks admitted");
+    reg_expect(TARGET_TOP, TOP_DROPPED_ADMIT, counter_after(dropped_before, 1), "frames dropped by admission");
+    reg_expect(6, SLICE_ADMITTED, counter_after(admitted_before[6], 9), "slice 6 chunks admitted");
+    reg_expect(7, SLICE_ADMITTED, counter_after(admitted_before[7], 8), "slice 7 chunks admitted");
     sink_rate = 100;
     wait_outcome(frame);
     wait_quiet();
@@ -1798,7 +1799,8 @@
       reg_expect(TARGET_TOP, TOP_DROPPED_ADMIT, 16'd0, "frames dropped by admission after the main reset");
       for (int s = 0; s < 8; s++)
         reg_expect(s, SLICE_CONTROL, 16'h1, $sformatf("slice %0d control after the main reset", s));
-      reg_expect(TARGET_TOP, TOP_STARTED, frames_since_main_reset[15:0], "frames started since the main reset");
+      reg_expect(TARGET_TOP, TOP_STARTED, counter_after(0, frames_since_main_reset),
+                 "frames started since the main reset");
     end
     traffic_tail = 1'b0;
     bubble_pct = 0;
