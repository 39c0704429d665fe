# REGISTER CLOCK TAP
# The register clock leaves the divider flop through the test mux and has a
# small tree of its own, so with the divider flop clocked at the registers'
# latency the register file ran about 170 ps behind the core clock. The divider
# flop is moved to the core clock's tree net whose arrival leaves the register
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

# DIVIDER DRIVE
# The register clock leaves the divider flop's QN through an inverter into the
# test mux. At the sizes of synthesis that took 234 ps from the divider's clock
# pin to the mux, and about 120 ps sized up, so that the divider can hang on a
# middle level of the core clock's tree rather than next to its root.
set db [ord::get_db]
$divider swapMaster [$db findMaster $::env(TOP_DIVIDER_CELL)]
foreach iterm [[[$divider findITerm QN] getNet] getITerms] {
  set inst [$iterm getInst]
  if { [$iterm isInputSignal] && [string match INV* [[$inst getMaster] getName]] } {
    set output [[$inst findITerm Y] getNet]
    foreach load [$output getITerms] {
      if { [string match *u_clock_mux [[$load getInst] getName]] } {
        $inst swapMaster [$db findMaster $::env(TOP_DIVIDER_INVERTER_CELL)]
        puts "Divider inverter [$inst getName] sized to $::env(TOP_DIVIDER_INVERTER_CELL)"
      }
    }
  }
}
estimate_parasitics -placement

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

# Candidate taps are the outputs of the core clock's tree buffers within
# TOP_CLOCK_TAP_REACH of the divider whose arrival lies near the target. The
# levels of one branch lie about 50 ps apart, so the nearby buffers of other
# branches are searched too. A tap must reach the clk port through buffers
# alone, never through a clock gate or the register clock's own tree. The
# closest few by arrival are tried in turn and the best measured one is kept.
set clock_port_net [[$block findBTerm clk] getNet]
proc ungated_tap { net port_net } {
  while { $net != $port_net } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "" || ![string match BUF* [[$driver getMaster] getName]] } {
      return 0
    }
    set net [[$driver findITerm A] getNet]
    if { $net == "NULL" } {
      return 0
    }
  }
  return 1
}

set dbu [$block getDbUnitsPerMicron]
set reach [expr { $::env(TOP_CLOCK_TAP_REACH) * $dbu }]
set divider_box [$divider getBBox]
set candidates {}
foreach inst [$block getInsts] {
  if { ![string match clkbuf_* [$inst getName]] } {
    continue
  }
  set box [$inst getBBox]
  set distance [expr { abs([$box xMin] - [$divider_box xMin]) + abs([$box yMin] - [$divider_box yMin]) }]
  if { $distance > $reach } {
    continue
  }
  set output [$inst findITerm Y]
  if { $output == "NULL" || [$output getNet] == "NULL" || ![ungated_tap [$output getNet] $clock_port_net] } {
    continue
  }
  set arrival [get_property [get_pins "[$inst getName]/Y"] arrival_max_rise]
  lappend candidates [list [expr { abs($arrival - $target) }] [[$output getNet] getName]]
}

set original [$divider_clock getNet]
set best $original
set best_difference $difference
foreach candidate [lrange [lsort -real -index 0 $candidates] 0 5] {
  set net [$block findNet [lindex $candidate 1]]
  $divider_clock disconnect
  $divider_clock connect $net
  estimate_parasitics -placement
  set tried [report_register_clock "on [$net getName]"]
  if { abs($tried) < abs($best_difference) } {
    set best $net
    set best_difference $tried
  }
}
$divider_clock disconnect
$divider_clock connect $best
if { $best != $original } {
  puts "Divider flop [$divider getName] moved to clock net [$best getName] (target arrival [format %.1f $target])"
}

# The port budgets of the register clock follow its new mean arrival.
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_register_clock "after the tap"
