deliberate test bug: CONFIG takes the core's current copy at reservation
instead of the head detection's own copy. The bench must fail with it.
Apply with patch -p1 -d build/eco2/src after make eco2-sources.

--- a/rtl/dlu_store.sv
+++ b/rtl/dlu_store.sv
@@ -219,7 +219,7 @@
   assign head_short = short_range[head_copy];
 
   // The head's copy leaves with its result as CONFIG (release 2.2)
-  assign head_config = head_copy;
+  assign head_config = current;
 
   // Memory BIST grant
   logic request_delayed;
