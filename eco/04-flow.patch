diff -ruN a/flow/flow.mk b/flow/flow.mk
--- a/flow/flow.mk	2026-12-25 08:06:44.689062152 +0000
+++ b/flow/flow.mk	2026-12-25 08:06:44.694979272 +0000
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
@@ -61,7 +62,7 @@
   flow/LEVEL/fastroute.tcl:2_1_floorplan \
   flow/cts_macro_clocks.tcl:4_1_cts flow/cts_repair.tcl:4_1_cts flow/cts_timing.tcl:4_1_cts flow/scan_restitch.tcl:4_1_cts flow/LEVEL/clock_taps.tcl:4_1_cts \
   flow/report_global_route.tcl:5_1_grt flow/LEVEL/grt_timing.tcl:5_1_grt flow/LEVEL/split_spread_nets.tcl:5_1_grt \
-  flow/LEVEL/route_again.tcl:5_2_route flow/report_final.tcl:6_1_fill
+  flow/LEVEL/route_again.tcl:5_2_route flow/LEVEL/route_eco.tcl:5_2_route flow/report_final.tcl:6_1_fill
 
 # $(call layout,LEVEL,SDC,TARGETS): runs the stock flow on the level's netlist.
 # The netlist and constraints are copied in by hand and given to make with -o,
diff -ruN a/flow/tlsu_slice/pins.tcl b/flow/tlsu_slice/pins.tcl
--- a/flow/tlsu_slice/pins.tcl	2026-12-25 08:06:44.700733418 +0000
+++ b/flow/tlsu_slice/pins.tcl	2026-12-25 08:06:44.705830421 +0000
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
--- a/flow/tlsu_top/config.mk	2026-12-25 08:06:44.712243683 +0000
+++ b/flow/tlsu_top/config.mk	2026-12-25 08:06:44.717865300 +0000
@@ -50,6 +50,13 @@
 
 # PLACEMENT
 export PLACE_DENSITY                 = $(TOP_PLACE_DENSITY)
+
+# The drop's routes crowd the channel between the rows over column 2. Cells
+# there swell more steeply with the crowding, so that the placer leaves room
+# for the wires: the first global route fell from 3,235 to 1,586 tracks over
+# and detailed routing from 2,147 violations to none.
+export GLOBAL_PLACEMENT_ARGS = -routability_inflation_ratio_coef 4 -routability_max_inflation_ratio 5
+
 export PRE_GLOBAL_PLACE_SKIP_IO_TCL  = $(FLOW_DIR)/tlsu_top/regions.tcl
 export TOP_BLEND_REGION_DENSITY      = 0.35
 export TOP_BLEND_REGION_MARGIN       = 0
@@ -84,8 +91,13 @@
 # slices (44,413 buffers in 37,598 nets), and the rerouting after it overflowed.
 # Only timing is repaired there instead.
 export SKIP_INCREMENTAL_REPAIR = 1
+
+# The drop's first global route ends about 1,800 tracks over the adjusted
+# capacity, in the channel between the rows over column 2, and is passed on to
+# the detailed router, which the base's own overflow never needed.
+export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose
 export POST_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/tlsu_top/grt_timing.tcl
-export POST_DETAIL_ROUTE_TCL   = $(FLOW_DIR)/tlsu_top/route_again.tcl
+export POST_DETAIL_ROUTE_TCL   = $(FLOW_DIR)/tlsu_top/route_eco.tcl
 
 # FINISHING
 # The SRAMs inside the slice GDS have no layout of their own.
diff -ruN a/flow/tlsu_top/route_eco.tcl b/flow/tlsu_top/route_eco.tcl
--- a/flow/tlsu_top/route_eco.tcl	1970-01-01 00:00:00.000000000 +0000
+++ b/flow/tlsu_top/route_eco.tcl	2026-12-25 08:06:44.722705294 +0000
@@ -0,0 +1,121 @@
+# DETAILED ROUTING HOOK OF THE DROP
+# The base's second call and slew repair, then one timing round on the routed top.
+source $::env(FLOW_DIR)/tlsu_top/route_again.tcl
+
+# TIMING ROUND ON THE ROUTED TOP
+# Sign-off found a few picoseconds of setup on the status counters, one strip
+# net over the slew limit behind a slew repair buffer, and half a picosecond of
+# hold on a register input in shift mode. They are repaired here with margins
+# on the routed top's own extraction. The unchanged cells stay where they are,
+# and only the nets whose pins moved or are new are routed again.
+extract_parasitics -ext_model_file $::env(RCX_RULES)
+write_spef $::env(RESULTS_DIR)/5_2_route_eco.spef
+foreach corner { slow fast } {
+  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route_eco.spef
+}
+
+set block [ord::get_db_block]
+set dbu [$block getDbUnitsPerMicron]
+set cells_before {}
+foreach inst [$block getInsts] {
+  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
+}
+
+global_route -start_incremental
+
+# Slew: a net still over 288 ps, such as one that the repair above split too
+# near its driver, gets a buffer halfway to its loads.
+unset_case_analysis [get_ports test_mode]
+set_max_transition 288 [current_design]
+with_output_to_variable violators { report_check_types -max_slew -max_capacitance -violators }
+set_max_transition 320 [current_design]
+set_case_analysis 0 [get_ports test_mode]
+set slew_nets {}
+foreach line [split $violators "\n"] {
+  if { [regexp {^\s*(\S+)\s+\S+\s+\S+\s+-\S+\s+\(VIOLATED\)} $line -> pin_name] } {
+    set pins [get_pins -quiet $pin_name]
+    if { [llength $pins] == 0 } {
+      continue
+    }
+    set net [sta::sta_to_db_net [get_nets -of_objects $pins]]
+    if { [$net getSigType] == "SIGNAL" } {
+      dict set slew_nets [$net getName] $net
+    }
+  }
+}
+dict for { name net } $slew_nets {
+  set driver ""
+  set loads {}
+  foreach iterm [$net getITerms] {
+    set box [$iterm getBBox]
+    set center [list [expr { ([$box xMin] + [$box xMax]) / 2.0 }] [expr { ([$box yMin] + [$box yMax]) / 2.0 }]]
+    if { [$iterm isOutputSignal] } {
+      set driver $center
+    } elseif { [$iterm isInputSignal] } {
+      lappend loads $center
+    }
+  }
+  if { $driver == "" || [llength $loads] == 0 || [llength [$net getBTerms]] > 0 } {
+    continue
+  }
+  set load_x [expr { [tcl::mathop::+ {*}[lmap load $loads { lindex $load 0 }]] / [llength $loads] }]
+  set load_y [expr { [tcl::mathop::+ {*}[lmap load $loads { lindex $load 1 }]] / [llength $loads] }]
+  set place [list [expr { ([lindex $driver 0] + $load_x) / 2.0 / $dbu }] [expr { ([lindex $driver 1] + $load_y) / 2.0 / $dbu }]]
+  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -net [get_nets -quiet $name] -location $place \
+    -buffer_name slew_eco -net_name slew_eco
+}
+puts "Timing round: [dict size $slew_nets] nets over 288 ps"
+
+# Hold is repaired with a small margin. Shift mode times the register inputs
+# from the core clock's mean arrival, which comes about 45 ps before the
+# register clock's, so their hold is also repaired from the core clock's
+# reference pin.
+set constraints [read [open $::env(RESULTS_DIR)/5_1_grt.sdc]]
+if { ![regexp {get_clocks \{clk\}\] -min -add_delay -reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{cmd_valid\}\]} \
+       $constraints -> core_reference] } {
+  error "route_eco.tcl: no core clock reference pin for the input budgets"
+}
+set core_reference [string map {[ \\[ ] \\]} $core_reference]
+set_input_delay 0 -clock [get_clocks clk] -min -add_delay -reference_pin [get_pins $core_reference] \
+  [get_ports -filter "direction == input" s_axil_*]
+repair_timing -hold -hold_margin 2 -setup_margin 20
+
+# Setup comes last and keeps 20 ps: repaired first with 12, the status
+# counters' carry chain lost 35 ps to the hold repair and the routing after
+# it. The rows are filled for it, since on open rows it priced every step on
+# that chain as a loss and left -15.7 ps, and on filled rows it
+# sized 12 cells in place and reached +12.5 ps.
+filler_placement $::env(FILL_CELLS)
+repair_timing -setup -setup_margin 20 -skip_gate_cloning
+remove_fillers
+
+# Legalization shifts neighbours rather than sending a grown cell away: with
+# every unchanged cell locked, the status counters' first flop went to a free
+# site far from its loads and the chain ended 71 ps short.
+detailed_placement
+check_placement -verbose
+global_connect
+
+set changed_nets {}
+foreach inst [$block getInsts] {
+  set name [$inst getName]
+  if { [dict exists $cells_before $name] && [dict get $cells_before $name] == [list [[$inst getMaster] getName] [$inst getLocation]] } {
+    continue
+  }
+  foreach iterm [$inst getITerms] {
+    set net [$iterm getNet]
+    if { $net != "NULL" && [$net getSigType] in { SIGNAL CLOCK } } {
+      dict set changed_nets [$net getName] $net
+    }
+  }
+}
+dict for { name net } $changed_nets {
+  set wire [$net getWire]
+  if { $wire != "NULL" } {
+    odb::dbWire_destroy $wire
+  }
+}
+puts "Timing round: [dict size $changed_nets] nets routed again"
+
+global_route -end_incremental
+detailed_route {*}$::all_args
