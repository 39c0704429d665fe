--- a/rtl/tlsu_pkg.sv
+++ b/rtl/tlsu_pkg.sv
@@ -2,7 +2,7 @@
 package tlsu_pkg;
 
   // SIZING
-  localparam int STAGE_ROWS        = 7;   // staging entries per slice and direction, 4 to 7
+  localparam int STAGE_ROWS        = 6;   // staging entries per slice and direction, 4 to 7
   localparam int BLEND_QUEUE_DEPTH = 4;   // blend write queue entries per bank
   localparam int SLICES            = 8;
   localparam int SLICE_CHAINS      = 20;  // scan chains per slice
