Deliberate test bug: the instruction and the run request hold at every rising edge of tck while
test_mode is 1, as if the moved flops' update were blocked in test mode. The edge that a change of
test_mode makes still loads them.

--- a/rtl/dlu_tap.sv
+++ b/rtl/dlu_tap.sv
@@ -112,6 +112,16 @@
     end
   end
 
+  logic test_mode_seen;
+
+  always_ff @(posedge tck or negedge trst_n) begin
+    if (!trst_n) begin
+      test_mode_seen <= 1'b0;
+    end else begin
+      test_mode_seen <= test_mode;
+    end
+  end
+
   // The instruction loads on the falling edge of tck in Update-IR and
   // becomes IDCODE on the falling edge in Test-Logic-Reset (IEEE
   // 1149.1). In test mode tck_out is tck, so scan shifts every flop on
@@ -119,6 +129,8 @@
   always_ff @(posedge tck_out or negedge trst_n) begin
     if (!trst_n) begin
       ir <= IR_IDCODE;
+    end else if (test_mode && test_mode_seen) begin
+      ir <= ir;
     end else if (state == TEST_LOGIC_RESET) begin
       ir <= IR_IDCODE;
     end else if (state == UPDATE_IR) begin
@@ -181,6 +193,8 @@
   always_ff @(posedge tck_out or negedge trst_n) begin
     if (!trst_n) begin
       request <= 1'b0;
+    end else if (test_mode && test_mode_seen) begin
+      request <= request;
     end else if (state == TEST_LOGIC_RESET) begin
       request <= 1'b0;
     end else if (state == UPDATE_DR && ir == IR_MBIST_CTRL) begin
