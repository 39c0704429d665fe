--- a/flow/tlsu_top/route_again.tcl
+++ b/flow/tlsu_top/route_again.tcl
@@ -4,6 +4,58 @@
 # call goes on from its wires.
 detailed_route {*}$::all_args
 
+# FURTHER ROUTING CALLS
+# In the drop the second call still left 41 shorts on M7 where the near row's
+# north edge meets the middle channel. Each further call goes on from the
+# wires; once a call no longer lowers the count, the nets that the violations
+# name are routed again from their global routes.
+proc route_violations { } {
+  set nets {}
+  set count 0
+  set report [open $::env(REPORTS_DIR)/5_route_drc.rpt]
+  foreach line [split [read $report] "\n"] {
+    if { [string match "violation type:*" $line] } {
+      incr count
+    }
+    if { [regexp {^\s*srcs:(.*)$} $line -> sources] } {
+      foreach source $sources {
+        if { [regexp {^net:(.+)$} $source -> name] } {
+          dict set nets $name 1
+        }
+      }
+    }
+  }
+  close $report
+  return [list $count [dict keys $nets]]
+}
+
+proc route_further { calls } {
+  lassign [route_violations] violations violation_nets
+  set lowered 1
+  for { set call 1 } { $call <= $calls && $violations > 0 } { incr call } {
+    if { !$lowered } {
+      global_route -start_incremental
+      set ripped 0
+      foreach name $violation_nets {
+        set net [[ord::get_db_block] findNet $name]
+        if { $net != "NULL" && [$net getSigType] in { SIGNAL CLOCK } && [$net getWire] != "NULL" } {
+          odb::dbWire_destroy [$net getWire]
+          incr ripped
+        }
+      }
+      global_route -end_incremental
+      puts "Further routing call $call: $ripped nets of the violations routed again"
+    }
+    detailed_route {*}$::all_args
+    set before $violations
+    lassign [route_violations] violations violation_nets
+    set lowered [expr { $violations < $before }]
+    puts "Further routing call $call: $violations violations left, $before before it"
+  }
+}
+
+route_further 4
+
 # SLEW REPAIR ON THE ROUTED TOP
 # Making room for the hold buffers moved a few loads in the strip up to 160 um
 # away from their small drivers, past the slew limit (0.85 ns at the slow
@@ -134,5 +186,6 @@
 
   global_route -end_incremental
   detailed_route {*}$::all_args
+  route_further 4
   puts "Slew repair: [dict size $repair_places] buffers inserted and routed"
 }
--- a/flow/tlsu_top/route_eco.tcl
+++ b/flow/tlsu_top/route_eco.tcl
@@ -119,3 +119,4 @@
 
 global_route -end_incremental
 detailed_route {*}$::all_args
+route_further 4
