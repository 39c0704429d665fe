# SECOND ROUTING CALL
# The first call stops once its count of violations no longer falls, which left
# 71 of them where the near row's north edge meets the middle channel. A second
# call goes on from its wires.
detailed_route {*}$::all_args

# SLEW REPAIR ON THE ROUTED TOP
# Making room for the hold buffers moved a few loads in the strip up to 160 um
# away from their small drivers, past the slew limit (0.85 ns at the slow
# corner against 0.32 in flow-29). Each such net gets one buffer on its way
# from the driver to its loads. Only the new buffers move in legalization, and
# only the nets they split are routed again.
# The routed wires are extracted, and the kit's slew limit of 320 ps is held
# 10% lower while the nets are picked. With the global routes' estimates the
# first pass missed nets that sign-off then found at up to 0.73 ns.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route_repair.spef
read_spef $::env(RESULTS_DIR)/5_2_route_repair.spef

# The timer reads the nets that case analysis holds constant with a quiet slew,
# up to 250 ps under sign-off, which checks them (the test_mode tree held every
# pin that signoff-06 found over the limit). The test port is set free while
# nets are picked.
unset_case_analysis [get_ports test_mode]
set_max_transition 288 [current_design]
with_output_to_variable violators { report_check_types -max_slew -max_capacitance -violators }
set_max_transition 320 [current_design]
set_case_analysis 0 [get_ports test_mode]
set repair_nets {}
foreach line [split $violators "\n"] {
  if { [regexp {^\s*(\S+)\s+\S+\s+\S+\s+-\S+\s+\(VIOLATED\)} $line -> pin_name] } {
    set pins [get_pins -quiet $pin_name]
    if { [llength $pins] == 0 } {
      continue
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $pins]]
    if { [$net getSigType] == "SIGNAL" } {
      dict set repair_nets [$net getName] $net
    }
  }
}
puts "Slew repair: [dict size $repair_nets] nets over their slew or capacitance limit"

# A port whose net reaches logic other than a buffer or a tie cell gets a
# buffer at its pin too, since timing repair can take the port's own buffer
# away.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
    continue
  }
  foreach iterm [$net getITerms] {
    if { ![regexp {^(BUF|TIE)} [[[$iterm getInst] getMaster] getName]] } {
      dict set repair_nets [$net getName] $net
      puts "Slew repair: port [$bterm getName] meets [[$iterm getInst] getName] without a buffer"
      break
    }
  }
}

proc box_center { box } {
  list [expr { ([$box xMin] + [$box xMax]) / 2.0 }] [expr { ([$box yMin] + [$box yMax]) / 2.0 }]
}

# The buffer stands a third of the way to the loads' centre, at most 40 um
# from the driver, so that the driver sees a short wire and the buffer the rest.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set repair_places {}
dict for { name net } $repair_nets {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [box_center [$iterm getBBox]]
    } elseif { [$iterm isInputSignal] } {
      lappend loads [box_center [$iterm getBBox]]
    }
  }
  set port_pin ""
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "INPUT" } {
      set driver [box_center [$bterm getBBox]]
      set port_pin $driver
    } else {
      lappend loads [box_center [$bterm getBBox]]
      set port_pin [box_center [$bterm getBBox]]
    }
  }
  if { $driver == "" || [llength $loads] == 0 } {
    continue
  }
  if { $port_pin != "" } {
    lassign $port_pin port_x port_y
    dict set repair_places $name [list [expr { $port_x / $dbu }] [expr { max($port_y, 1.0 * $dbu) / $dbu }]]
    continue
  }
  lassign $driver driver_x driver_y
  set load_x [expr { [tcl::mathop::+ {*}[lmap load $loads { lindex $load 0 }]] / [llength $loads] }]
  set load_y [expr { [tcl::mathop::+ {*}[lmap load $loads { lindex $load 1 }]] / [llength $loads] }]
  set distance [expr { abs($load_x - $driver_x) + abs($load_y - $driver_y) }]
  set share [expr { $distance > 0 ? min(1.0 / 3, 40.0 * $dbu / $distance) : 0 }]
  dict set repair_places $name [list [expr { ($driver_x + $share * ($load_x - $driver_x)) / $dbu }] \
    [expr { ($driver_y + $share * ($load_y - $driver_y)) / $dbu }]]
}

if { [dict size $repair_places] > 0 } {
  global_route -start_incremental

  set fixed {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend fixed $inst
    }
  }
  dict for { name place } $repair_places {
    set net [$block findNet $name]
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -net [get_nets -quiet [$net getName]] -location $place \
      -buffer_name slew_repair -net_name slew_repair
  }
  detailed_placement
  foreach inst $fixed {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect

  global_route -end_incremental
  detailed_route {*}$::all_args
  puts "Slew repair: [dict size $repair_places] buffers inserted and routed"
}
