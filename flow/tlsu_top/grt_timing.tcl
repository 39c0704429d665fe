# TIMING REPAIR ON THE GLOBAL ROUTES
# Only the paths that miss setup or hold are repaired here. The stock repair of
# every net's slew and length is left out, because it buffers each long wire
# over the slices and the routes no longer fit.
estimate_parasitics -global_routing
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
