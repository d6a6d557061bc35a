Rehearsal of a metal-only ECO on the base top: CONFIG reads revision 1.

--- a/rtl/gbe_pkg.sv
+++ b/rtl/gbe_pkg.sv
@@ -70,7 +70,7 @@
   localparam logic [15:0] REG_GROUPS = 16'h0010;
   localparam logic [15:0] REG_QUERIES = 16'h0014;
   localparam logic [15:0] REG_CONFIG = 16'h0018;
-  localparam logic [7:0] REVISION = 8'd0;
+  localparam logic [7:0] REVISION = 8'd1;
 
   // Query phases
   localparam logic [2:0] PHASE_INIT = 3'd0;
