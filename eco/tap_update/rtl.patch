--- a/rtl/dlu_tap.sv
+++ b/rtl/dlu_tap.sv
@@ -16,8 +16,8 @@
   input  logic [11:0] mbist_fail
 );
 
-  // Version 2 from release 2.2, the metal revision of release 2.1
-  localparam logic [31:0] IDCODE_VALUE = 32'h2D1A0001;
+  // Version 3 from release 3.1, the metal revision of release 3.0
+  localparam logic [31:0] IDCODE_VALUE = 32'h3D1A0001;
 
   localparam logic [3:0] IR_IDCODE       = 4'b0001;
   localparam logic [3:0] IR_MBIST_CTRL   = 4'b1000;
@@ -53,6 +53,18 @@
   logic        tck_out;
 
   // ============================================================
+  //  Falling-edge clock
+  // ============================================================
+
+  // Inverted tck with test_mode 0 and tck itself with test_mode 1. It
+  // clocks the instruction, the run request and tdo.
+  dlu_clock_mux u_tdo_clock (
+    .clk_in    (tck),
+    .test_mode (test_mode),
+    .clk_out   (tck_out)
+  );
+
+  // ============================================================
   //  Controller
   // ============================================================
 
@@ -100,7 +112,11 @@
     end
   end
 
-  always_ff @(posedge tck or negedge trst_n) begin
+  // The instruction loads on the falling edge of tck in Update-IR and
+  // becomes IDCODE on the falling edge in Test-Logic-Reset (IEEE
+  // 1149.1). In test mode tck_out is tck, so scan shifts every flop on
+  // the rising edge.
+  always_ff @(posedge tck_out or negedge trst_n) begin
     if (!trst_n) begin
       ir <= IR_IDCODE;
     end else if (state == TEST_LOGIC_RESET) begin
@@ -159,10 +175,14 @@
     end
   end
 
-  // Run request
-  always_ff @(posedge tck or negedge trst_n) begin
+  // Run request, loaded on the falling edge of tck in Update-DR and
+  // cleared on the falling edge in Test-Logic-Reset, whether that state
+  // was reached through tms or trst_n. A run already started goes on.
+  always_ff @(posedge tck_out or negedge trst_n) begin
     if (!trst_n) begin
       request <= 1'b0;
+    end else if (state == TEST_LOGIC_RESET) begin
+      request <= 1'b0;
     end else if (state == UPDATE_DR && ir == IR_MBIST_CTRL) begin
       request <= dr[0];
     end
@@ -185,12 +205,6 @@
                     (state == SHIFT_DR) ? dr[0]       :
                     1'b0;
 
-  dlu_clock_mux u_tdo_clock (
-    .clk_in    (tck),
-    .test_mode (test_mode),
-    .clk_out   (tck_out)
-  );
-
   always_ff @(posedge tck_out or negedge trst_n) begin
     if (!trst_n) begin
       tdo <= 1'b0;
