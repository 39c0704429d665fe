# FIRST PLACEMENT
# A quick global placement gives the flops the places that order the chains.
# The flow's own global placement starts afresh after this step.
if { ![all_pins_placed] } {
  error "scan_stitch.tcl: ports must be placed by the floorplan"
}
global_placement -density $::env(PLACE_DENSITY) -skip_io

# CHAIN ENDS
# SCAN_CHAIN_INPUTS names the nets that feed the chains, SCAN_CHAIN_OUTPUTS the
# nets that the chains drive.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_inputs {}
foreach name $::env(SCAN_CHAIN_INPUTS) {
  set net [$block findNet $name]
  if { $net == "NULL" } {
    error "scan_stitch.tcl: no scan input net $name"
  }
  lappend chain_inputs $net
}
set chain_outputs {}
foreach name $::env(SCAN_CHAIN_OUTPUTS) {
  set net [$block findNet $name]
  if { $net == "NULL" } {
    error "scan_stitch.tcl: no scan output net $name"
  }
  lappend chain_outputs $net
}
set chain_count [llength $chain_inputs]
if { $chain_count != [llength $chain_outputs] || $chain_count == 0 } {
  error "scan_stitch.tcl: $chain_count inputs against [llength $chain_outputs] outputs"
}

# FLOPS BY LOCATION
# The flops are cut into as many stripes, west to east, as there are chains.
# Each chain runs north through the west half of its stripe and back south
# through the east half, so it starts and ends near the south edge.
set flops {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    set box [$inst getBBox]
    lappend flops [list [$inst getName] [expr { ([$box xMin] + [$box xMax]) / 2 }] \
      [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  }
}
set flop_count [llength $flops]
set chain_length [expr { ($flop_count + $chain_count - 1) / $chain_count }]
if { $chain_length > $::env(SCAN_MAX_CHAIN_LENGTH) } {
  error "scan_stitch.tcl: $flop_count flops need chains of $chain_length, over $::env(SCAN_MAX_CHAIN_LENGTH)"
}

proc chain_order { stripe } {
  set stripe [lsort -integer -index 1 $stripe]
  set half [expr { [llength $stripe] / 2 }]
  set north [lsort -integer -index 2 [lrange $stripe 0 [expr { $half - 1 }]]]
  set south [lsort -integer -decreasing -index 2 [lrange $stripe $half end]]
  return [concat $north $south]
}

# Stripes go to the chains in the west-to-east order of their scan inputs' pins.
proc net_x { net } {
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [expr { ([$box xMin] + [$box xMax]) / 2 }]
  }
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    return [$box xMin]
  }
  return 0
}
set chain_indexes {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  lappend chain_indexes [list $chain [net_x [lindex $chain_inputs $chain]]]
}
set chain_indexes [lsort -integer -index 1 $chain_indexes]

set flops [lsort -integer -index 1 $flops]
set chains_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
set buffer_master [$db findMaster $::env(SCAN_OUTPUT_BUFFER)]
for { set stripe 0 } { $stripe < $chain_count } { incr stripe } {
  set chain [lindex $chain_indexes $stripe 0]
  set first [expr { ($stripe * $flop_count) / $chain_count }]
  set last [expr { (($stripe + 1) * $flop_count) / $chain_count - 1 }]
  set members [chain_order [lrange $flops $first $last]]

  # SCAN INPUTS
  set previous [lindex $chain_inputs $chain]
  set names {}
  foreach flop $members {
    set inst [$block findInst [lindex $flop 0]]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if { $previous == "NULL" } {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
      [$inst findITerm QN] connect $previous
    }
    lappend names [$inst getName]
  }

  # CHAIN OUTPUT
  # With SCAN_OUTPUT_ENABLE unset, the constant driver of the output net goes and
  # a buffer from the last flop drives the net. With it set, the output is a port
  # whose logic the RTL already forces low in test mode, so the chain is ORed in
  # under that enable: port = (chain & enable) | functional value.
  set output [lindex $chain_outputs $chain]
  set last_box [[$block findInst [lindex $names end]] getBBox]
  if { [info exists ::env(SCAN_OUTPUT_ENABLE)] && $::env(SCAN_OUTPUT_ENABLE) != "" } {
    set functional [odb::dbNet_create $block "[$output getName]_functional"]
    foreach iterm [$output getITerms] {
      if { [$iterm isOutputSignal] } {
        $iterm disconnect
        $iterm connect $functional
      }
    }
    set merge [odb::dbInst_create $block [$db findMaster $::env(SCAN_OUTPUT_MERGE)] "scan_out_merge_$chain"]
    $merge setLocation [$last_box xMin] [$last_box yMin]
    $merge setPlacementStatus PLACED
    [$merge findITerm A1] connect $previous
    [$merge findITerm A2] connect [$block findNet $::env(SCAN_OUTPUT_ENABLE)]
    [$merge findITerm B] connect $functional
    [$merge findITerm Y] connect $output
  } else {
    foreach iterm [$output getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
        $iterm disconnect
        set in_use 0
        foreach other [$driver getITerms] {
          if { [$other isOutputSignal] && [$other getNet] != "NULL" } {
            set in_use 1
          }
        }
        if { !$in_use } {
          odb::dbInst_destroy $driver
        }
      }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    $buffer setLocation [$last_box xMin] [$last_box yMin]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $output
  }

  puts $chains_file [string map {\\ {}} "[[lindex $chain_inputs $chain] getName] [join $names { }]"]
}
close $chains_file

# Ties that lost every load go too.
foreach inst [$block getInsts] {
  if { [string match TIE* [[$inst getMaster] getName]] } {
    set loads 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && [$iterm isOutputSignal] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
        set loads 1
      }
    }
    if { !$loads } {
      odb::dbInst_destroy $inst
    }
  }
}
# The new buffers and gates join the supply nets by the grid's rules.
global_connect

puts "Stitched $flop_count flops into $chain_count chains of at most $chain_length"
