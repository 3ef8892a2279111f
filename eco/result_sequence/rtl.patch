diff -ru a/rtl/dlu_result.sv b/rtl/dlu_result.sv
--- a/rtl/dlu_result.sv
+++ b/rtl/dlu_result.sv
@@ -36,6 +36,7 @@
   logic             pop;
   logic [DEPTH-1:0] used_next;
   logic [1:0]       tail_next;
+  logic [3:0]       sequence_number;
 
   // Results complete in sweep order, so the oldest unfinished entry is the target
   always_comb begin
@@ -95,11 +96,22 @@
     end
   end
 
+  // Results leave in reservation order and only a core reset loses
+  // one, so the number given at reservation is the beat's place in the
+  // output stream.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      sequence_number <= 4'd0;
+    end else if (reserve) begin
+      sequence_number <= sequence_number + 4'd1;
+    end
+  end
+
   // Record fields
   always_ff @(posedge clk) begin
     for (int n = 0; n < DEPTH; n++) begin
       if (abort && used[n] && !finished[n]) begin
-        record[n] <= {4'd0, 4'b1000, 1'b0, record[n][54:39], 39'd0};
+        record[n] <= {record[n][63:60], 4'b1000, 1'b0, record[n][54:39], 39'd0};
       end
     end
     if (complete && !abort) begin
@@ -107,7 +119,7 @@
       record[target][56]   <= complete_edge;
     end
     if (reserve) begin
-      record[tail] <= {4'd0, reserve_flags[2], reserve_flags[1], reserve_flags[0], 2'b00, reserve_angle, reserve_range, 39'd0};
+      record[tail] <= {sequence_number, reserve_flags[2], reserve_flags[1], reserve_flags[0], 2'b00, reserve_angle, reserve_range, 39'd0};
     end
   end
 
