--- a/rtl/dlu_ring.sv
+++ b/rtl/dlu_ring.sv
@@ -120,10 +120,10 @@
   end
 
   // Holding register
-  // hold has no reset on purpose. A ring reset drops req at once, but the
-  // core may still take the offer until its synchronizer sees req fall, so
-  // an asynchronous reload of hold could hand it a torn value. INIT rewrites
-  // hold on a clock edge once the handshake is idle.
+  // hold has no reset, because the core can still take the offer for two
+  // clk cycles after a ring reset drops req. The acknowledge synchronizer
+  // resets to 1, so INIT rewrites hold only once the core's own acknowledge
+  // has come through at 0 after the release.
   logic hold_init;
   logic hold_clk;
 
@@ -141,7 +141,8 @@
   end
 
   dlu_sync #(
-    .WIDTH (1)
+    .WIDTH (1),
+    .RESET (1'b1)
   ) u_ack_sync (
     .clk   (ring_clk),
     .rst_n (ring_rst_n),
@@ -162,8 +163,10 @@
   //  Core side
   // ============================================================
 
+  // An offer is assumed present until req comes through after rst_n
   dlu_sync #(
-    .WIDTH (1)
+    .WIDTH (1),
+    .RESET (1'b1)
   ) u_req_sync (
     .clk   (clk),
     .rst_n (rst_n),
@@ -171,9 +174,11 @@
     .q     (req_sync)
   );
 
+  // rst_n acknowledges the offer in progress without taking it, so the
+  // ring withdraws it and answers the reload request with a new offer.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      ack <= 1'b0;
+      ack <= 1'b1;
     end else if (cfg_take) begin
       ack <= 1'b1;
     end else if (!req_sync) begin
@@ -183,7 +188,9 @@
 
   // Reload request
   // Set while the core is in reset and held until the core takes an offer,
-  // so the ring sees it however the two resets overlap.
+  // so the ring sees it however the two resets overlap. The offer that
+  // answers it starts in IDLE after the ring has seen ack fall, and so
+  // after the rst_n release.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       reload <= 1'b1;
--- a/rtl/dlu_sync.sv
+++ b/rtl/dlu_sync.sv
@@ -3,7 +3,8 @@
 // ============================================================
 
 module dlu_sync #(
-  parameter int WIDTH = 1
+  parameter int               WIDTH = 1,
+  parameter logic [WIDTH-1:0] RESET = '0
 ) (
   input  logic             clk,
   input  logic             rst_n,
@@ -16,8 +17,8 @@
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      stage1 <= '0;
-      stage2 <= '0;
+      stage1 <= RESET;
+      stage2 <= RESET;
     end else begin
       stage1 <= d;
       stage2 <= stage1;
--- a/rtl/dlu_tap.sv
+++ b/rtl/dlu_tap.sv
@@ -16,8 +16,8 @@
   input  logic [11:0] mbist_fail
 );
 
-  // Version 3 from release 3.1, the metal revision of release 3.0
-  localparam logic [31:0] IDCODE_VALUE = 32'h3D1A0001;
+  // Version 4 from release 3.3
+  localparam logic [31:0] IDCODE_VALUE = 32'h4D1A0001;
 
   localparam logic [3:0] IR_IDCODE       = 4'b0001;
   localparam logic [3:0] IR_MBIST_CTRL   = 4'b1000;
