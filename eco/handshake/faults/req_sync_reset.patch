Deliberate test bug: the core's request synchronizer resets to 0 again, so that after rst_n the
core can take an offer that the ring has not yet withdrawn.

--- a/rtl/dlu_ring.sv
+++ b/rtl/dlu_ring.sv
@@ -165,8 +165,7 @@
 
   // An offer is assumed present until req comes through after rst_n
   dlu_sync #(
-    .WIDTH (1),
-    .RESET (1'b1)
+    .WIDTH (1)
   ) u_req_sync (
     .clk   (clk),
     .rst_n (rst_n),
