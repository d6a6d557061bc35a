Rehearsal of a metal-only ECO on the final top, applied after the key cache:
CONFIG reads revision 2 where the final revision reads 1.

--- a/rtl/gbe_pkg.sv
+++ b/rtl/gbe_pkg.sv
@@ -78,7 +78,7 @@
   localparam logic [15:0] REG_CONFIG = 16'h0018;
   localparam logic [15:0] REG_CACHE_CTRL = 16'h001C;
   localparam logic [15:0] REG_CACHE_HITS = 16'h0020;
-  localparam logic [7:0] REVISION = 8'd1;
+  localparam logic [7:0] REVISION = 8'd2;
 
   // Query phases
   localparam logic [2:0] PHASE_INIT = 3'd0;
