diff -ruN a/flow/flow.mk b/flow/flow.mk
--- a/flow/flow.mk	2026-12-25 04:04:36.993592725 +0000
+++ b/flow/flow.mk	2026-12-25 04:04:36.999283071 +0000
@@ -25,8 +25,9 @@
 
 # SYNTHESIS
 # Modules that the top's synthesis keeps apart: the register clock's divider,
-# whose instance path the constraints name.
-TOP_KEPT_MODULES := tlsu_clock_divider
+# whose instance path the constraints name, and each row's signature captures
+# and word select, so that no gate mixes the near row's CRCs with the far row's.
+TOP_KEPT_MODULES := tlsu_clock_divider tlsu_signature_word
 
 synth-slice: $(BUILD)/tlsu_slice/synth.v
 synth-top: $(BUILD)/tlsu_top/synth.v
diff -ruN a/flow/tlsu_slice/pins.tcl b/flow/tlsu_slice/pins.tcl
--- a/flow/tlsu_slice/pins.tcl	2026-12-25 04:04:37.005744096 +0000
+++ b/flow/tlsu_slice/pins.tcl	2026-12-25 04:04:37.012641787 +0000
@@ -4,6 +4,7 @@
 # units in the top's strip (gather at the west, distribution next, the blend
 # router in the middle). The blend groups sit at the east end, next to the SRAM
 # column, because their path to the macros has one cycle with no spare stage.
+# The CRC start and result pins stand on the north edge (below).
 set pin_groups {
   {st_*}
   {ld_*}
@@ -11,12 +12,24 @@
   {bl_wr_*}
   {bl_rd_*}
 }
+set north_group {crc_*}
 set pin_layers {M3 M5}
 
 set block [ord::get_db_block]
 set die [$block getDieArea]
 set dbu [$block getDbUnitsPerMicron]
 
+set north_pins {}
+foreach pattern $north_group {
+  set matches {}
+  foreach bterm [$block getBTerms] {
+    if { [string match $pattern [$bterm getName]] } {
+      lappend matches [$bterm getName]
+    }
+  }
+  lappend north_pins {*}[lsort -dictionary $matches]
+}
+
 set ordered_pins {}
 foreach group $pin_groups {
   set members {}
@@ -34,7 +47,7 @@
   lappend ordered_pins {*}$members
 }
 
-if { [llength $ordered_pins] != [llength [$block getBTerms]] } {
+if { [llength $ordered_pins] + [llength $north_pins] != [llength [$block getBTerms]] } {
   error "pins.tcl: [llength $ordered_pins] of [llength [$block getBTerms]] ports fall in a pin group"
 }
 
@@ -55,3 +68,21 @@
   incr index
 }
 puts "Placed $index pins on the south edge at a pitch of [format %.3f $pitch] um"
+
+# NORTH EDGE PINS
+# The CRC group faces away from the channel between the rows, so that in the top
+# the far row's CRCs leave into the die's north margin and the near row's into
+# the strip. On the south edge they took the channel's tracks from the column
+# buses, and the top's global route ended 6,923 tracks over against 1,790 here.
+set north_pitch [expr { 2 * $pitch }]
+set x_middle [expr { ($x_start + $x_end) / 2 }]
+set x_first [expr { $x_middle - [llength $north_pins] * $north_pitch / 2 }]
+set y_north [expr { [$die yMax] / double($dbu) }]
+set index 0
+foreach name $north_pins {
+  set layer [lindex $pin_layers [expr { $index % 2 }]]
+  set x [expr { $x_first + ($index + 0.5) * $north_pitch }]
+  place_pin -pin_name $name -layer $layer -location [list $x $y_north] -force_to_die_boundary
+  incr index
+}
+puts "Placed $index pins on the north edge at a pitch of [format %.3f $north_pitch] um"
diff -ruN a/flow/tlsu_top/config.mk b/flow/tlsu_top/config.mk
--- a/flow/tlsu_top/config.mk	2026-12-25 04:04:37.018734627 +0000
+++ b/flow/tlsu_top/config.mk	2026-12-25 04:04:37.024636650 +0000
@@ -84,6 +84,11 @@
 # slices (44,413 buffers in 37,598 nets), and the rerouting after it overflowed.
 # Only timing is repaired there instead.
 export SKIP_INCREMENTAL_REPAIR = 1
+
+# The drop's first global route ends about 1,800 tracks over the adjusted
+# capacity, in the channel between the rows over column 2, and is passed on to
+# the detailed router, which the base's own overflow never needed.
+export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose
 export POST_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/tlsu_top/grt_timing.tcl
 export POST_DETAIL_ROUTE_TCL   = $(FLOW_DIR)/tlsu_top/route_again.tcl
 
