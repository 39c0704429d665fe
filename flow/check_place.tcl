source $::env(FLOW_DIR)/checks.tcl
check_macros
check_supplies -floorplanning
check_constrained $::env(REPORTS_DIR)/3_place_check_setup.rpt

# TIMING AFTER GLOBAL PLACEMENT
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {fanout capacitance slew} \
  > $::env(REPORTS_DIR)/3_place_checks.rpt
report_checks -path_delay max -format end -group_path_count 2000 \
  > $::env(REPORTS_DIR)/3_place_endpoints.rpt
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
set report [open $::env(REPORTS_DIR)/3_place_summary.txt w]
puts $report "wns_ps [format %.1f [expr { min(0, $setup_slack) }]]"
puts $report "tns_ps [format %.1f [total_negative_slack -max]]"
puts $report "setup_slack_ps [format %.1f $setup_slack]"
puts $report "hold_slack_ps [format %.1f $hold_slack]"
puts $report "setup_violations [sta::endpoint_violation_count max]"
puts $report "cell_area_um2 [format %.1f [expr { [rsz::design_area] * 1e12 }]]"
close $report
report_design_area
