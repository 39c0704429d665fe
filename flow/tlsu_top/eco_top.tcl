# ECO ON THE ROUTED 7-ROW TOP
# The drop's top is the routed 7-row top with two edits: the staging depth
# (eco_stage_rows.tcl) and the skip enable's register (eco_skip_enable.tcl).
# Each edit checks the structure it expects and stops on the first assumption
# that does not hold. Only the nets at the edited cells are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT_NAME).odb $::env(ECO_INPUT_NAME).sdc
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]
set db [ord::get_db]

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  error "ECO: net [$net getName] has no driver"
}

# The net behind any chain of plain buffers.
proc buffer_source { net } {
  set driver [driver_of $net]
  while { [regexp {^BUF} [[[$driver getInst] getMaster] getName]] } {
    set net [[[$driver getInst] findITerm A] getNet]
    set driver [driver_of $net]
  }
  return $driver
}

# Signal nets whose wires are destroyed and routed again.
set touched [dict create]
proc touch_nets { inst } {
  global touched
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] in { SIGNAL CLOCK } } {
      dict set touched [$net getName] $net
    }
  }
}

# EDITS
remove_fillers
global_route -start_incremental
source $::env(FLOW_DIR)/tlsu_top/eco_stage_rows.tcl
source $::env(FLOW_DIR)/tlsu_top/eco_skip_enable.tcl
check_placement -verbose
global_connect

dict for { name net } $touched {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $touched] nets routed again"

# ROUTE
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1
if { ![design_is_routed] } {
  error "ECO: the design has unrouted nets"
}
filler_placement $::env(FILL_CELLS)
check_placement

# TIMING AT THE EDITED CELLS
estimate_parasitics -global_routing
foreach entry $stage_rows_gates {
  lassign $entry slice gate reset_pin
  report_checks -path_delay max -through [get_pins "[$gate getName]/Y"] -format end
}
report_checks -path_delay min_max -through [get_pins [$stage_rows_inverter getName]/Y] -fields { slew cap }
report_checks -path_delay min_max -to [get_pins "[$skip_register getName]/D"] -fields { slew cap }
report_check_types -max_slew -max_capacitance -violators

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
