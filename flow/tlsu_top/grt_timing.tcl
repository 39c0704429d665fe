# SLEW SPLIT OF SPREAD NETS
# Long nets in the strip route at 2.3 times their half perimeter, so the
# placement's slew repair misses them. Two passes on the global routes split
# them by load group before detailed routing, so that the repair after routing
# only mops up. The split comes ahead of timing repair, which then pays for the
# buffers it adds.
estimate_parasitics -global_routing
foreach pass { 1 2 } {
  global_route -start_incremental
  source $::env(FLOW_DIR)/tlsu_top/split_spread_nets.tcl
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}

# TIMING REPAIR ON THE GLOBAL ROUTES
# Only the paths that miss setup or hold are repaired here. The stock repair of
# every net's slew and length is left out, because it buffers each long wire
# over the slices and the routes no longer fit.
global_route -start_incremental

# Setup is repaired before hold, in calls of their own. In one call the setup
# repair was taken back whole because it cost hold slack, which left 112 ps.
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
write_guides $::env(RESULTS_DIR)/route.guide

source $::env(FLOW_DIR)/report_global_route.tcl
