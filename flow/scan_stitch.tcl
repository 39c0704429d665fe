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

# CLOCK DOMAINS
# A flop's clock is traced back through clock gates to the net that feeds them.
# Registers of a second clock (the register clock behind its test mux) get
# chains of their own, so that no chain steps between two clock trees, whose
# latencies differ between the modes and cost shift-mode hold.
proc clock_root { iterm } {
  set net [$iterm getNet]
  while { $net != "NULL" } {
    set driver ""
    foreach other [$net getITerms] {
      if { [$other isOutputSignal] } {
        set driver [$other getInst]
      }
    }
    if { $driver == "" || ![string match ICG* [[$driver getMaster] getName]] } {
      return [$net getName]
    }
    set net [[$driver findITerm CLK] getNet]
  }
  return ""
}

# FLOPS BY LOCATION
# The flops of the main clock are cut into stripes, west to east, one for each
# of its chains. Each chain runs north through the west half of its stripe and
# back south through the east half, so it starts and ends near the south edge.
set domains {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    set box [$inst getBBox]
    dict lappend domains [clock_root [$inst findITerm CLK]] [list [$inst getName] \
      [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  }
}
set flop_count 0
set main_domain ""
dict for { root members } $domains {
  incr flop_count [llength $members]
  if { $main_domain == "" || [llength $members] > [llength [dict get $domains $main_domain]] } {
    set main_domain $root
  }
}
set chain_length [expr { ($flop_count + $chain_count - 1) / $chain_count }]

# Each other clock gets as many chains as that length asks, the main one the rest.
set domain_chains {}
dict for { root members } $domains {
  if { $root != $main_domain } {
    dict set domain_chains $root [expr { ([llength $members] + $chain_length - 1) / $chain_length }]
  }
}
set main_chains [expr { $chain_count - [tcl::mathop::+ 0 {*}[dict values $domain_chains]] }]
dict set domain_chains $main_domain $main_chains
dict for { root chains } $domain_chains {
  set length [expr { ([llength [dict get $domains $root]] + $chains - 1) / $chains }]
  if { $chains < 1 || $length > $::env(SCAN_MAX_CHAIN_LENGTH) } {
    error "scan_stitch.tcl: [llength [dict get $domains $root]] flops on $root need chains of $length, over $::env(SCAN_MAX_CHAIN_LENGTH)"
  }
  puts "Clock $root: [llength [dict get $domains $root]] flops in $chains chains"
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

# The main clock takes the western chain inputs, the other clocks the eastern
# ones, since the register file stands at the east end of the strip.
set stripes {}
set index 0
foreach root [concat [list $main_domain] [lsort [lsearch -all -inline -not -exact [dict keys $domains] $main_domain]]] {
  set flops [lsort -integer -index 1 [dict get $domains $root]]
  set chains [dict get $domain_chains $root]
  for { set stripe 0 } { $stripe < $chains } { incr stripe } {
    set first [expr { ($stripe * [llength $flops]) / $chains }]
    set last [expr { (($stripe + 1) * [llength $flops]) / $chains - 1 }]
    lappend stripes [list [lindex $chain_indexes $index 0] [chain_order [lrange $flops $first $last]]]
    incr index
  }
}

set chains_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
set buffer_master [$db findMaster $::env(SCAN_OUTPUT_BUFFER)]
foreach stripe $stripes {
  lassign $stripe chain members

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
