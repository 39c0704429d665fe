# SLEW REPAIR OF SPREAD NETS ON THE GLOBAL ROUTES
# Routed slew on the strip's long nets reads up to 1.7 times the global-route
# estimate, so nets are picked at 170 ps, about 55% of the 320 ps limit. The
# test port is set free while they are picked, because the timer reads held
# nets low and sign-off checks them. Loads over 20 um from the driver are
# grouped by 40 um spans; a group over 60 um away gets a buffer at its near
# edge, and one buffer beside the driver takes all far loads.
set split_slew 170
set split_span 40.0
set split_reach 20.0
set split_buffer BUFx4f_ASAP7_75t_R

unset_case_analysis [get_ports test_mode]
set_max_transition $split_slew [current_design]
with_output_to_variable violators { report_check_types -max_slew -max_capacitance -violators }
set_max_transition 320 [current_design]
set_case_analysis 0 [get_ports test_mode]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set split_nets {}
foreach line [split $violators "\n"] {
  if { [regexp {^\s*(\S+)\s+\S+\s+\S+\s+-\S+\s+\(VIOLATED\)} $line -> pin_name] } {
    set pins [get_pins -quiet $pin_name]
    if { [llength $pins] == 0 } {
      continue
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $pins]]
    if { [$net getSigType] == "SIGNAL" && [llength [$net getBTerms]] == 0 } {
      dict set split_nets [$net getName] $net
    }
  }
}

proc pin_place { iterm } {
  set box [$iterm getBBox]
  list [expr { ([$box xMin] + [$box xMax]) / 2.0 }] [expr { ([$box yMin] + [$box yMax]) / 2.0 }]
}

set split_count 0
dict for { name net } $split_nets {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [pin_place $iterm]
    } elseif { [$iterm isInputSignal] } {
      lappend loads [concat [pin_place $iterm] [list [$iterm getInst] [[$iterm getMTerm] getName]]]
    }
  }
  if { $driver == "" } {
    continue
  }
  lassign $driver driver_x driver_y
  set span [expr { $split_span * $dbu }]
  set clusters {}
  set cluster {}
  foreach load [lsort -real -index 0 $loads] {
    if { [llength $cluster] > 0 } {
      set xs [lmap item [concat $cluster [list $load]] { lindex $item 0 }]
      set ys [lmap item [concat $cluster [list $load]] { lindex $item 1 }]
      set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
      if { $width > $span } {
        lappend clusters $cluster
        set cluster {}
      }
    }
    lappend cluster $load
  }
  lappend clusters $cluster
  # Far groups get a buffer of their own at their near edge, and one buffer
  # beside the driver takes every far load, so a small driver sees a short wire.
  set far_pins {}
  foreach cluster $clusters {
    set near ""
    set reach 0
    foreach load $cluster {
      set distance [expr { abs([lindex $load 0] - $driver_x) + abs([lindex $load 1] - $driver_y) }]
      if { $near == "" || $distance < $reach } {
        set near $load
        set reach $distance
      }
    }
    set load_pins [lmap load $cluster { get_pins [[lindex $load 2] getName]/[lindex $load 3] }]
    if { $reach < $split_reach * $dbu } {
      continue
    }
    if { $reach > 3 * $split_reach * $dbu && [llength $cluster] > 1 } {
      set buffer [insert_buffer -buffer_cell $split_buffer -load_pins $load_pins \
        -location [list [expr { [lindex $near 0] / $dbu }] [expr { [lindex $near 1] / $dbu }]] \
        -buffer_name slew_split -net_name slew_split]
      set load_pins [get_pins [get_full_name $buffer]/A]
      incr split_count
    }
    lappend far_pins {*}$load_pins
  }
  if { [llength $far_pins] == 0 } {
    continue
  }
  set xs [lmap pin $far_pins { lindex [pin_place [sta::sta_to_db_pin $pin]] 0 }]
  set ys [lmap pin $far_pins { lindex [pin_place [sta::sta_to_db_pin $pin]] 1 }]
  set far_x [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }]
  set far_y [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] }]
  set distance [expr { abs($far_x - $driver_x) + abs($far_y - $driver_y) }]
  set share [expr { $distance > 0 ? min(0.5, 5.0 * $dbu / $distance) : 0 }]
  insert_buffer -buffer_cell $split_buffer -load_pins $far_pins \
    -location [list [expr { ($driver_x + $share * ($far_x - $driver_x)) / $dbu }] \
                    [expr { ($driver_y + $share * ($far_y - $driver_y)) / $dbu }]] \
    -buffer_name slew_split -net_name slew_split
  incr split_count
}
puts "Slew split: [dict size $split_nets] nets over $split_slew ps, $split_count buffers"
