Deliberate test bug: the run request loads on the rising edge of tck that leaves Update-DR, as in release 3.0.

--- a/rtl/dlu_tap.sv
+++ b/rtl/dlu_tap.sv
@@ -178,7 +178,7 @@
   // Run request, loaded on the falling edge of tck in Update-DR and
   // cleared on the falling edge in Test-Logic-Reset, whether that state
   // was reached through tms or trst_n. A run already started goes on.
-  always_ff @(posedge tck_out or negedge trst_n) begin
+  always_ff @(posedge tck or negedge trst_n) begin
     if (!trst_n) begin
       request <= 1'b0;
     end else if (state == TEST_LOGIC_RESET) begin
