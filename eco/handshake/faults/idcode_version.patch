Deliberate test bug: the IDCODE keeps version 3 of release 3.1.

--- a/rtl/dlu_tap.sv
+++ b/rtl/dlu_tap.sv
@@ -17,7 +17,7 @@
 );
 
   // Version 4 from release 3.3
-  localparam logic [31:0] IDCODE_VALUE = 32'h4D1A0001;
+  localparam logic [31:0] IDCODE_VALUE = 32'h3D1A0001;
 
   localparam logic [3:0] IR_IDCODE       = 4'b0001;
   localparam logic [3:0] IR_MBIST_CTRL   = 4'b1000;
