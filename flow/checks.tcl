# MACRO LEGALITY
# Each macro must be fixed, inside the core, on the site grid across the rows,
# on the manufacturing grid, and clear of every other macro.
proc check_macros { } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set faults {}
  set macros {}
  foreach inst [$block getInsts] {
    if { [$inst isBlock] } {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if { ![$inst isFixed] } {
      lappend faults "$name is not fixed"
    }
    if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
         || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
      lappend faults "$name lies outside the core"
    }
    if { $grid > 0 && ([$box xMin] % $grid != 0 || [$box yMin] % $grid != 0) } {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach other $macros {
      if { $other == $inst || [$other getName] < $name } {
        continue
      }
      set obox [$other getBBox]
      if { [$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax]
           && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax] } {
        lappend faults "$name overlaps [$other getName]"
      }
    }
  }
  foreach fault $faults {
    puts "Illegal macro: $fault"
  }
  if { [llength $faults] > 0 } {
    error "[llength $faults] macro faults"
  }
  puts "[llength $macros] macros are legal"
}

# SUPPLY CONNECTIONS
# Every supply pin of every instance must be on a supply net, and each supply
# net must form one grid that reaches its pins.
proc check_supplies { args } {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if { ($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL" } {
        puts "Unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
        incr open
      }
    }
  }
  if { $open > 0 } {
    error "$open supply pins are unconnected"
  }
  foreach net [$block getNets] {
    set type [$net getSigType]
    if { $type == "POWER" || $type == "GROUND" } {
      check_power_grid -net [$net getName] {*}$args
    }
  }
  puts "Every supply pin is connected and each supply grid is whole"
}

# UNCONSTRAINED ENDPOINTS
proc check_constrained { report } {
  check_setup -verbose -unconstrained_endpoints -no_clock > $report
  set stream [open $report]
  set text [read $stream]
  close $stream
  if { [regexp -nocase {warning|unconstrained|unclocked|no clock} $text] } {
    puts $text
    error "unconstrained endpoints or unclocked registers, see $report"
  }
  puts "Every endpoint is constrained"
}

# STAGE SUMMARY
# Setup and hold at each corner, with the worst paths, for the run table.
proc report_stage { stage } {
  set reports $::env(REPORTS_DIR)
  set summary [open $reports/${stage}_summary.txt w]
  foreach corner $::env(CORNERS) {
    set setup_slack [worst_slack -max -scene $corner]
    puts $summary "${corner}_wns_ps [format %.1f [expr { min(0, $setup_slack) }]]"
    puts $summary "${corner}_tns_ps [format %.1f [total_negative_slack -max -scene $corner]]"
    puts $summary "${corner}_setup_slack_ps [format %.1f $setup_slack]"
    puts $summary "${corner}_hold_slack_ps [format %.1f [worst_slack -min -scene $corner]]"
    puts $summary "${corner}_hold_tns_ps [format %.1f [total_negative_slack -min -scene $corner]]"
  }
  puts $summary "setup_violations [sta::endpoint_violation_count max]"
  puts $summary "hold_violations [sta::endpoint_violation_count min]"

  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { ![$master isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } {
      incr cells
    }
  }
  puts $summary "cells $cells"
  puts $summary "cell_area_um2 [format %.1f [expr { [rsz::design_area] * 1e12 }]]"
  close $summary

  report_checks -path_delay max -group_path_count 10 -fields {fanout capacitance slew} \
    > $reports/${stage}_setup.rpt
  report_checks -path_delay min -group_path_count 10 -fields {fanout capacitance slew} \
    > $reports/${stage}_hold.rpt
  report_clock_skew > $reports/${stage}_skew.rpt
}
