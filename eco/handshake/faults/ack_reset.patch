Deliberate test bug: rst_n clears the core's acknowledge again, so that the ring does not
withdraw an offer that was in progress at the core reset.

--- a/rtl/dlu_ring.sv
+++ b/rtl/dlu_ring.sv
@@ -178,7 +178,7 @@
   // ring withdraws it and answers the reload request with a new offer.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      ack <= 1'b1;
+      ack <= 1'b0;
     end else if (cfg_take) begin
       ack <= 1'b1;
     end else if (!req_sync) begin
