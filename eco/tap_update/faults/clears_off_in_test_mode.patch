Deliberate test bug: while test_mode is 1, neither trst_n nor Test-Logic-Reset clears the
instruction or the run request, as if both clears were held off for scan.

--- a/rtl/dlu_tap.sv
+++ b/rtl/dlu_tap.sv
@@ -116,10 +116,13 @@
   // becomes IDCODE on the falling edge in Test-Logic-Reset (IEEE
   // 1149.1). In test mode tck_out is tck, so scan shifts every flop on
   // the rising edge.
-  always_ff @(posedge tck_out or negedge trst_n) begin
-    if (!trst_n) begin
+  logic update_reset_n;
+  assign update_reset_n = trst_n | test_mode;
+
+  always_ff @(posedge tck_out or negedge update_reset_n) begin
+    if (!update_reset_n) begin
       ir <= IR_IDCODE;
-    end else if (state == TEST_LOGIC_RESET) begin
+    end else if (state == TEST_LOGIC_RESET && !test_mode) begin
       ir <= IR_IDCODE;
     end else if (state == UPDATE_IR) begin
       ir <= ir_shift;
@@ -178,10 +181,10 @@
   // Run request, loaded on the falling edge of tck in Update-DR and
   // cleared on the falling edge in Test-Logic-Reset, whether that state
   // was reached through tms or trst_n. A run already started goes on.
-  always_ff @(posedge tck_out or negedge trst_n) begin
-    if (!trst_n) begin
+  always_ff @(posedge tck_out or negedge update_reset_n) begin
+    if (!update_reset_n) begin
       request <= 1'b0;
-    end else if (state == TEST_LOGIC_RESET) begin
+    end else if (state == TEST_LOGIC_RESET && !test_mode) begin
       request <= 1'b0;
     end else if (state == UPDATE_DR && ir == IR_MBIST_CTRL) begin
       request <= dr[0];
