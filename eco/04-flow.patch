diff -ruN a/flow/tlsu_slice/pins.tcl b/flow/tlsu_slice/pins.tcl
--- a/flow/tlsu_slice/pins.tcl	2026-12-24 18:45:31.367095506 +0000
+++ b/flow/tlsu_slice/pins.tcl	2026-12-24 19:49:30.807363699 +0000
@@ -1,13 +1,20 @@
 # SOUTH EDGE PINS
 # West to east: store data, load beat and setup, then reset, clock and scan
-# near the middle, then blend write and blend read. This is the order of the
-# units in the top's strip (gather at the west, distribution next, the blend
-# router in the middle). The blend groups sit at the east end, next to the SRAM
-# column, because their path to the macros has one cycle with no spare stage.
+# near the middle, then the CRC start and result, then blend write and blend
+# read. This is the order of the units in the top's strip (gather at the west,
+# distribution next, the blend router in the middle). The blend groups sit at
+# the east end, next to the SRAM column, because their path to the macros has
+# one cycle with no spare stage.
+#
+# The CRC group stands beside the scan group, whose few nets leave tracks free
+# over the channel. At the west end it added to the crowding at the west end of
+# each column, already the tightest place of the top's global route, which then
+# ended 17,033 tracks over against 14,494 with the group here.
 set pin_groups {
   {st_*}
   {ld_*}
   {scan_in* rst_n clk scan_en scan_out*}
+  {crc_*}
   {bl_wr_*}
   {bl_rd_*}
 }
