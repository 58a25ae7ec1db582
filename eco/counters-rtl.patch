diff -ruN a/rtl/slice/vsa_chunk_buffer.sv b/rtl/slice/vsa_chunk_buffer.sv
--- a/rtl/slice/vsa_chunk_buffer.sv
+++ b/rtl/slice/vsa_chunk_buffer.sv
@@ -20,6 +20,7 @@
   output logic [127:0] data,
 
   // Read counts per macro
+  input  logic [3:0]   reads_clear,
   output logic [15:0]  reads_r0h0,
   output logic [15:0]  reads_r0h1,
   output logic [15:0]  reads_r1h0,
@@ -164,10 +165,26 @@
     end else begin
       count_row0_q <= read_row0;
       count_row1_q <= read_row1;
-      reads_r0h0_q <= reads_r0h0_q + 16'(count_row0_q);
-      reads_r0h1_q <= reads_r0h1_q + 16'(count_row0_q);
-      reads_r1h0_q <= reads_r1h0_q + 16'(count_row1_q);
-      reads_r1h1_q <= reads_r1h1_q + 16'(count_row1_q);
+      if (reads_clear[0]) begin
+        reads_r0h0_q <= '0;
+      end else if (count_row0_q && (reads_r0h0_q != '1)) begin
+        reads_r0h0_q <= reads_r0h0_q + 16'd1;
+      end
+      if (reads_clear[1]) begin
+        reads_r0h1_q <= '0;
+      end else if (count_row0_q && (reads_r0h1_q != '1)) begin
+        reads_r0h1_q <= reads_r0h1_q + 16'd1;
+      end
+      if (reads_clear[2]) begin
+        reads_r1h0_q <= '0;
+      end else if (count_row1_q && (reads_r1h0_q != '1)) begin
+        reads_r1h0_q <= reads_r1h0_q + 16'd1;
+      end
+      if (reads_clear[3]) begin
+        reads_r1h1_q <= '0;
+      end else if (count_row1_q && (reads_r1h1_q != '1)) begin
+        reads_r1h1_q <= reads_r1h1_q + 16'd1;
+      end
     end
   end
 
diff -ruN a/rtl/slice/vsa_slice.sv b/rtl/slice/vsa_slice.sv
--- a/rtl/slice/vsa_slice.sv
+++ b/rtl/slice/vsa_slice.sv
@@ -67,6 +67,7 @@
   logic [15:0]        reads_r0h1;
   logic [15:0]        reads_r1h0;
   logic [15:0]        reads_r1h1;
+  logic [3:0]         reads_clear;
 
   logic               result_valid;
   logic [INDEX_W-1:0] result_index;
@@ -181,6 +182,7 @@
     .check_hit    (check_hit),
     .data_valid   (data_valid),
     .data         (data),
+    .reads_clear  (reads_clear),
     .reads_r0h0   (reads_r0h0),
     .reads_r0h1   (reads_r0h1),
     .reads_r1h0   (reads_r1h0),
@@ -287,6 +289,7 @@
     .chunk_words      (chunk_words),
     .enforce          (enforce),
     .high_water_clear (high_water_clear),
+    .reads_clear      (reads_clear),
     .answer_valid     (answer_valid),
     .answer_data      (answer_data)
   );
diff -ruN a/rtl/slice/vsa_slice_regs.sv b/rtl/slice/vsa_slice_regs.sv
--- a/rtl/slice/vsa_slice_regs.sv
+++ b/rtl/slice/vsa_slice_regs.sv
@@ -27,6 +27,7 @@
   // Controls and read answer
   output logic               enforce,
   output logic               high_water_clear,
+  output logic [3:0]         reads_clear,
   output logic               answer_valid,
   output logic [15:0]        answer_data
 );
@@ -66,6 +67,11 @@
 
   assign high_water_clear = write_hit && (addr == ADDR_HIGH_WATER);
 
+  assign reads_clear = {write_hit && (addr == ADDR_READS_R1H1),
+                        write_hit && (addr == ADDR_READS_R1H0),
+                        write_hit && (addr == ADDR_READS_R0H1),
+                        write_hit && (addr == ADDR_READS_R0H0)};
+
   // Update control, status and counters
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -82,8 +88,16 @@
       end else if (write_hit && (addr == ADDR_STATUS) && request.wdata[0]) begin
         seen_q <= 1'b0;
       end
-      admitted_q      <= admitted_q + 16'(admitted);
-      nonconforming_q <= nonconforming_q + 16'(nonconforming);
+      if (write_hit && (addr == ADDR_ADMITTED)) begin
+        admitted_q <= '0;
+      end else if (admitted && (admitted_q != '1)) begin
+        admitted_q <= admitted_q + 16'd1;
+      end
+      if (write_hit && (addr == ADDR_NONCONFORMING)) begin
+        nonconforming_q <= '0;
+      end else if (nonconforming && (nonconforming_q != '1)) begin
+        nonconforming_q <= nonconforming_q + 16'd1;
+      end
     end
   end
 
diff -ruN a/rtl/top/vsa_egress_registers.sv b/rtl/top/vsa_egress_registers.sv
--- a/rtl/top/vsa_egress_registers.sv
+++ b/rtl/top/vsa_egress_registers.sv
@@ -28,9 +28,13 @@
   logic [6:0]  lowest_free;
   logic        write_credit;
   logic        write_occupancy;
+  logic        write_committed;
+  logic        write_aborted;
 
   assign write_credit    = access_valid && access_write && access_addr == ADDR_CREDIT_INIT;
   assign write_occupancy = access_valid && access_write && access_addr == ADDR_OCCUPANCY;
+  assign write_committed = access_valid && access_write && access_addr == ADDR_COMMITTED;
+  assign write_aborted   = access_valid && access_write && access_addr == ADDR_ABORTED;
 
   // Initial credit count
   always_ff @(posedge clk_main) begin
@@ -41,16 +45,20 @@
     end
   end
 
-  // Count frame markers
+  // Count frame markers up to the top of the range
   always_ff @(posedge clk_main) begin
     if (!rst_n) begin
       committed_count <= 16'd0;
       aborted_count   <= 16'd0;
     end else begin
-      if (frame_committed) begin
+      if (write_committed) begin
+        committed_count <= 16'd0;
+      end else if (frame_committed && (committed_count != 16'hFFFF)) begin
         committed_count <= committed_count + 16'd1;
       end
-      if (frame_aborted) begin
+      if (write_aborted) begin
+        aborted_count <= 16'd0;
+      end else if (frame_aborted && (aborted_count != 16'hFFFF)) begin
         aborted_count <= aborted_count + 16'd1;
       end
     end
diff -ruN a/rtl/top/vsa_top_regs.sv b/rtl/top/vsa_top_regs.sv
--- a/rtl/top/vsa_top_regs.sv
+++ b/rtl/top/vsa_top_regs.sv
@@ -54,7 +54,7 @@
     end
   end
 
-  // Counters, loaded by a write
+  // Counters, loaded by a write and held at the top of their range
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       frames_started    <= 16'd0;
@@ -63,17 +63,17 @@
     end else begin
       if (write_started) begin
         frames_started <= access_wdata;
-      end else if (frame_started) begin
+      end else if (frame_started && (frames_started != 16'hFFFF)) begin
         frames_started <= frames_started + 16'd1;
       end
       if (write_at_sof) begin
         dropped_at_sof <= access_wdata;
-      end else if (frame_dropped_sof) begin
+      end else if (frame_dropped_sof && (dropped_at_sof != 16'hFFFF)) begin
         dropped_at_sof <= dropped_at_sof + 16'd1;
       end
       if (write_admission) begin
         dropped_admission <= access_wdata;
-      end else if (frame_dropped_admission) begin
+      end else if (frame_dropped_admission && (dropped_admission != 16'hFFFF)) begin
         dropped_admission <= dropped_admission + 16'd1;
       end
     end
