Deliberate test bug: the run request is kept through Test-Logic-Reset reached by tms, as in release 3.0.

--- a/rtl/dlu_tap.sv
+++ b/rtl/dlu_tap.sv
@@ -181,8 +181,6 @@
   always_ff @(posedge tck_out or negedge trst_n) begin
     if (!trst_n) begin
       request <= 1'b0;
-    end else if (state == TEST_LOGIC_RESET) begin
-      request <= 1'b0;
     end else if (state == UPDATE_DR && ir == IR_MBIST_CTRL) begin
       request <= dr[0];
     end
