source $::env(FLOW_DIR)/checks.tcl

# TIMING AFTER THE TREE
# Port budgets follow the tree's mean arrival, so the constraints are read again
# now that the tree stands, and timing is repaired against them.
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
if { [info exists ::env(CLOCK_TAPS_TCL)] } {
  source $::env(CLOCK_TAPS_TCL)
}
source $::env(FLOW_DIR)/scan_restitch.tcl
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

report_stage 4_cts
