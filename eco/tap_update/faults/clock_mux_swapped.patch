Deliberate test bug: the clock mux's inputs are swapped, so that a change of test_mode at the
stated tck level is a rising edge of the moved flops' clock.

--- a/rtl/dlu_clock_mux.sv
+++ b/rtl/dlu_clock_mux.sv
@@ -18,8 +18,8 @@
   );
 
   sg13g2_mux2_1 u_select (
-    .A0 (clk_inverted),
-    .A1 (clk_in),
+    .A0 (clk_in),
+    .A1 (clk_inverted),
     .S  (test_mode),
     .X  (clk_out)
   );
