Deliberate test bug: Test-Logic-Reset leaves the run request as it is while test_mode is 1.

--- a/rtl/dlu_tap.sv
+++ b/rtl/dlu_tap.sv
@@ -181,7 +181,7 @@
   always_ff @(posedge tck_out or negedge trst_n) begin
     if (!trst_n) begin
       request <= 1'b0;
-    end else if (state == TEST_LOGIC_RESET) begin
+    end else if (state == TEST_LOGIC_RESET && !test_mode) begin
       request <= 1'b0;
     end else if (state == UPDATE_DR && ir == IR_MBIST_CTRL) begin
       request <= dr[0];
