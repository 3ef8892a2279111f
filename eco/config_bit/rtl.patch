--- a/rtl/dlu.sv
+++ b/rtl/dlu.sv
@@ -147,6 +147,7 @@
   logic [9:0]  head_first;
   logic [9:0]  head_last;
   logic        head_short;
+  logic        head_config;
   logic        release_slot;
   logic        abort;
   logic        reading;
@@ -206,6 +207,7 @@
     .head_first      (head_first),
     .head_last       (head_last),
     .head_short      (head_short),
+    .head_config     (head_config),
     .release_slot    (release_slot),
     .port_idle_next  (port_idle_next),
     .input_open_next (input_open_next),
@@ -427,6 +429,7 @@
     .reserve_flags     (reserve_flags),
     .reserve_range     (head_range),
     .reserve_angle     (head_angle),
+    .reserve_config    (head_config),
     .room              (room),
     .complete          (refine_complete),
     .complete_velocity (refine_velocity),
--- a/rtl/dlu_result.sv
+++ b/rtl/dlu_result.sv
@@ -12,6 +12,7 @@
   input  logic [2:0]  reserve_flags,
   input  logic [9:0]  reserve_range,
   input  logic [5:0]  reserve_angle,
+  input  logic        reserve_config,
   output logic        room,
 
   input  logic        complete,
@@ -112,7 +113,7 @@
   always_ff @(posedge clk) begin
     for (int n = 0; n < DEPTH; n++) begin
       if (abort && used[n] && !finished[n]) begin
-        record[n] <= {record[n][63:60], 4'b1000, 1'b0, record[n][54:39], 39'd0};
+        record[n] <= {record[n][63:60], 4'b1000, record[n][55:39], 39'd0};
       end
     end
     if (complete && !abort) begin
@@ -120,7 +121,8 @@
       record[target][56]   <= complete_edge;
     end
     if (reserve) begin
-      record[tail] <= {sequence_number, reserve_flags[2], reserve_flags[1], reserve_flags[0], 2'b00, reserve_angle, reserve_range, 39'd0};
+      record[tail] <= {sequence_number, reserve_flags[2], reserve_flags[1], reserve_flags[0], 1'b0, reserve_config,
+                       reserve_angle, reserve_range, 39'd0};
     end
   end
 
--- a/rtl/dlu_store.sv
+++ b/rtl/dlu_store.sv
@@ -34,6 +34,7 @@
   output logic [9:0]  head_first,
   output logic [9:0]  head_last,
   output logic        head_short,
+  output logic        head_config,
   input  logic        release_slot,
 
   input  logic        port_idle_next,
@@ -217,6 +218,9 @@
   assign head_last = last[head_copy];
   assign head_short = short_range[head_copy];
 
+  // The head's copy leaves with its result as CONFIG (release 2.2)
+  assign head_config = head_copy;
+
   // Memory BIST grant
   logic request_delayed;
   logic request_rise;
--- a/rtl/dlu_tap.sv
+++ b/rtl/dlu_tap.sv
@@ -16,7 +16,8 @@
   input  logic [11:0] mbist_fail
 );
 
-  localparam logic [31:0] IDCODE_VALUE = 32'h1D1A0001;
+  // Version 2 from release 2.2, the metal revision of release 2.1
+  localparam logic [31:0] IDCODE_VALUE = 32'h2D1A0001;
 
   localparam logic [3:0] IR_IDCODE       = 4'b0001;
   localparam logic [3:0] IR_MBIST_CTRL   = 4'b1000;
