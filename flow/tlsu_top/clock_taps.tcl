# REGISTER CLOCK TAP
# The register clock leaves the divider flop through the test mux and has a
# small tree of its own, so with the divider flop clocked at the registers'
# latency the register file ran about 170 ps behind the core clock. The divider
# flop is moved up its clock path to the tap whose arrival leaves the register
# clock's sinks at the core clock's mean arrival.
set block [ord::get_db_block]
set divider ""
foreach inst [$block getInsts] {
  if { [string match u_clock_divider.divider_q* [$inst getName]] } {
    set divider $inst
  }
}
if { $divider == "" } {
  error "clock_taps.tcl: no divider flop u_clock_divider.divider_q"
}
set divider_clock [$divider findITerm CLK]

proc tap_mean_arrival { clock } {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set sum [expr { $sum + [get_property $pin arrival_max_rise] }]
    incr count
  }
  if { $count == 0 } {
    error "clock_taps.tcl: no registers on $clock"
  }
  return [expr { $sum / $count }]
}

proc report_register_clock { label } {
  set core [tap_mean_arrival clk]
  set register [tap_mean_arrival clk_reg]
  puts [format "Register clock %s: core clock mean %.1f, register clock mean %.1f, difference %.1f" \
    $label $core $register [expr { $register - $core }]]
  return [expr { $register - $core }]
}

set difference [report_register_clock "before the tap"]
set divider_pin [get_pins -of_objects [get_cells [$divider getName]] -filter "is_clock"]
set target [expr { [get_property $divider_pin arrival_max_rise] - $difference }]

# Candidate taps are the nets on the path from the clk port to the divider.
set net [$divider_clock getNet]
set best ""
set best_error 0
while { $net != "NULL" } {
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    }
  }
  if { $driver == "" } {
    set arrival 0.0
  } else {
    set arrival [get_property [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] arrival_max_rise]
  }
  set error [expr { abs($arrival - $target) }]
  if { $best == "" || $error < $best_error } {
    set best $net
    set best_error $error
  }
  if { $driver == "" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
    break
  }
  set net [[[$driver getInst] findITerm A] getNet]
}

if { $best != [$divider_clock getNet] } {
  puts "Divider flop [$divider getName] moved to clock net [$best getName] (target arrival [format %.1f $target])"
  $divider_clock disconnect
  $divider_clock connect $best

  # The port budgets of the register clock follow its new mean arrival.
  source $::env(LEVEL_SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}
report_register_clock "after the tap"
