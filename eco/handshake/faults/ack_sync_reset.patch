Deliberate test bug: the ring's acknowledge synchronizer resets to 0 again, so that INIT rewrites
hold at the first ring_clk edge after a ring reset while the core can still take the offer.

--- a/rtl/dlu_ring.sv
+++ b/rtl/dlu_ring.sv
@@ -141,8 +141,7 @@
   end
 
   dlu_sync #(
-    .WIDTH (1),
-    .RESET (1'b1)
+    .WIDTH (1)
   ) u_ack_sync (
     .clk   (ring_clk),
     .rst_n (ring_rst_n),
