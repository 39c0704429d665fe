# CHAINS AFTER THE TREE
# The chains were stitched by location before the tree existed, so most
# neighbours in a chain hung on different leaf buffers, and hold repair paid for
# the clock skew and OCV of their uncommon clock paths with thousands of
# buffers. Each clock's chains are formed again here, leaf buffer by leaf
# buffer, and keep their scan input and output nets.
set block [ord::get_db_block]
set chains_path $::env(RESULTS_DIR)/scan_chains.txt
if { ![file exists $chains_path] } {
  error "scan_restitch.tcl: no chain list $chains_path"
}

proc scan_chain_inputs {} {
  set names {}
  foreach name $::env(SCAN_CHAIN_INPUTS) {
    lappend names [string map {\\ {}} $name]
  }
  return $names
}

proc clock_tree_root { net } {
  while { $net != "NULL" } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "" } {
      return [$net getName]
    }
    set master [[$driver getMaster] getName]
    if { [string match BUF* $master] } {
      set net [[$driver findITerm A] getNet]
    } elseif { [string match ICG* $master] } {
      set net [[$driver findITerm CLK] getNet]
    } else {
      return [$net getName]
    }
  }
  return ""
}

proc trunk_tapped { inst } {
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if { [$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]] } {
      return 1
    }
  }
  return 0
}

proc inst_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# The pin that takes a chain's last scan output, found by walking back from the
# chain's output net through port buffers and the test-mode merge gate.
proc chain_tail { net last_net } {
  set tail ""
  for { set step 0 } { $step < 20 } { incr step } {
    set driver ""
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if { $driver == "" } {
      break
    }
    # A buffer that also feeds logic stays where it is, and the chain's new
    # last flop joins the path after it.
    if { $loads > 1 && $tail != "" } {
      return $tail
    }
    if { [string match scan_out_merge_* [$driver getName]] } {
      set tail [$driver findITerm A1]
    } elseif { [string match BUF* [[$driver getMaster] getName]] } {
      set tail [$driver findITerm A]
    } else {
      break
    }
    if { [$tail getNet] == $last_net } {
      return $tail
    }
    set net [$tail getNet]
  }
  error "scan_restitch.tcl: no path from the last flop of a chain to [$net getName]"
}

proc scan_chain_outputs {} {
  set names {}
  foreach name $::env(SCAN_CHAIN_OUTPUTS) {
    lappend names [string map {\\ {}} $name]
  }
  return $names
}

# OLD CHAINS
# Each chain keeps the net that feeds its first scan input and the gate or
# buffer that takes its last scan output.
set input_names [scan_chain_inputs]
set output_names [scan_chain_outputs]
set chains {}
set file [open $chains_path r]
while { [gets $file line] >= 0 } {
  if { [llength $line] < 2 } {
    continue
  }
  set chain [lsearch -exact $input_names [lindex $line 0]]
  if { $chain < 0 } {
    error "scan_restitch.tcl: chain input [lindex $line 0] is not in SCAN_CHAIN_INPUTS"
  }
  set first [$block findInst [lindex $line 1]]
  set last [$block findInst [lindex $line end]]
  if { $first == "NULL" || $last == "NULL" } {
    error "scan_restitch.tcl: chain [lindex $line 0] names a flop that is gone"
  }
  set head [[$first findITerm SI] getNet]
  set output [$block findNet [lindex $output_names $chain]]
  if { $output == "NULL" } {
    error "scan_restitch.tcl: no scan output net [lindex $output_names $chain]"
  }
  set tail [chain_tail $output [[$last findITerm QN] getNet]]
  set root [clock_tree_root [[$first findITerm CLK] getNet]]
  dict lappend chains $root [list $chain $head $tail [lrange $line 1 end]]
}
close $file

proc chain_input_x { head } {
  foreach bterm [$head getBTerms] {
    set box [$bterm getBBox]
    return [expr { ([$box xMin] + [$box xMax]) / 2 }]
  }
  foreach iterm [$head getITerms] {
    if { [$iterm isOutputSignal] } {
      return [lindex [inst_center [$iterm getInst]] 0]
    }
  }
  return 0
}

# Leaves are ordered west to east and cut into stripes of equal length. Inside
# a stripe the chain runs north through its western leaves and back south
# through the eastern ones, flop by flop to the nearest neighbour in each leaf.
proc nearest_path { flops x y } {
  set path {}
  while { [llength $flops] > 0 } {
    set best 0
    set best_distance -1
    set index 0
    foreach flop $flops {
      set distance [expr { abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y) }]
      if { $best_distance < 0 || $distance < $best_distance } {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set flop [lindex $flops $best]
    lappend path [lindex $flop 0]
    set x [lindex $flop 1]
    set y [lindex $flop 2]
    set flops [lreplace $flops $best $best]
  }
  return $path
}

set new_chains {}
set unused_nets {}
dict for { root members } $chains {
  set leaves {}
  set flop_count 0
  foreach chain $members {
    foreach name [lindex $chain 3] {
      set inst [$block findInst $name]
      lassign [inst_center $inst] x y
      dict lappend leaves [[[$inst findITerm CLK] getNet] getName] [list $name $x $y]
      incr flop_count
    }
  }

  set leaf_order {}
  dict for { leaf flops } $leaves {
    set sum_x 0
    set sum_y 0
    foreach flop $flops {
      incr sum_x [lindex $flop 1]
      incr sum_y [lindex $flop 2]
    }
    lappend leaf_order [list $leaf [expr { $sum_x / [llength $flops] }] [expr { $sum_y / [llength $flops] }]]
  }
  set flat {}
  foreach leaf [lsort -integer -index 1 $leaf_order] {
    foreach flop [lsort -integer -index 2 [dict get $leaves [lindex $leaf 0]]] {
      lappend flat [concat $flop [list [lindex $leaf 0]]]
    }
  }

  set chain_count [llength $members]
  set length [expr { ($flop_count + $chain_count - 1) / $chain_count }]
  if { $length > $::env(SCAN_MAX_CHAIN_LENGTH) } {
    error "scan_restitch.tcl: $flop_count flops on $root need chains of $length, over $::env(SCAN_MAX_CHAIN_LENGTH)"
  }
  set ends {}
  foreach chain $members {
    lappend ends [list $chain [chain_input_x [lindex $chain 1]]]
  }
  set ends [lsort -integer -index 1 $ends]

  for { set stripe 0 } { $stripe < $chain_count } { incr stripe } {
    set first [expr { ($stripe * $flop_count) / $chain_count }]
    set last [expr { (($stripe + 1) * $flop_count) / $chain_count - 1 }]
    set parts {}
    foreach flop [lrange $flat $first $last] {
      dict lappend parts [lindex $flop 3] [lrange $flop 0 2]
    }
    set part_order {}
    dict for { leaf flops } $parts {
      set sum_x 0
      set sum_y 0
      foreach flop $flops {
        incr sum_x [lindex $flop 1]
        incr sum_y [lindex $flop 2]
      }
      lappend part_order [list $leaf [expr { $sum_x / [llength $flops] }] [expr { $sum_y / [llength $flops] }]]
    }
    set part_order [lsort -integer -index 1 $part_order]
    set half [expr { ([llength $part_order] + 1) / 2 }]
    set part_order [concat [lsort -integer -index 2 [lrange $part_order 0 [expr { $half - 1 }]]] \
                           [lsort -integer -decreasing -index 2 [lrange $part_order $half end]]]

    lassign [lindex $ends $stripe 0] chain head tail
    set x [chain_input_x $head]
    set y 0
    set names {}
    foreach part $part_order {
      set path [nearest_path [dict get $parts [lindex $part 0]] $x $y]
      set names [concat $names $path]
      lassign [inst_center [$block findInst [lindex $path end]]] x y
    }
    # A flop tapped from the trunk of the tree is clocked early, so the flop
    # after it in a chain would need hold buffers for the whole difference. It
    # goes to the end of its chain, where only the chain output follows.
    set early {}
    foreach name $names {
      if { [trunk_tapped [$block findInst $name]] } {
        lappend early $name
      }
    }
    foreach name $early {
      set names [lsearch -all -inline -not -exact $names $name]
    }
    set names [concat $names $early]
    lappend new_chains [list $chain $head $tail $names]
  }
}

# STITCH
# Scan inputs and chain outputs are moved to their new drivers. Buffers that
# fed only old scan inputs lose every load and go. Every other pin must keep
# its net, which is checked at the end.
set functional {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getName] != "SI" && [$iterm getNet] != "NULL" } {
      dict set functional "[$inst getName] [[$iterm getMTerm] getName]" [[$iterm getNet] getName]
    }
  }
}

foreach chain $new_chains {
  lassign $chain index head tail names
  set previous $head
  foreach name $names {
    set inst [$block findInst $name]
    set si [$inst findITerm SI]
    set old [$si getNet]
    if { $old != $previous } {
      $si disconnect
      $si connect $previous
      if { $old != "NULL" } {
        lappend unused_nets [$old getName]
      }
    }
    set previous [[$inst findITerm QN] getNet]
    if { $previous == "NULL" } {
      set previous [odb::dbNet_create $block "${name}_scan_q"]
      [$inst findITerm QN] connect $previous
    }
  }
  set old [$tail getNet]
  set tail_inst [$tail getInst]
  set tail_loads 0
  if { ![string match scan_out_merge_* [$tail_inst getName]] } {
    set tail_net [[$tail_inst findITerm Y] getNet]
    set tail_loads [expr { [llength [$tail_net getITerms]] - 1 + [llength [$tail_net getBTerms]] }]
  }
  if { $tail_loads <= 1 } {
    dict unset functional "[$tail_inst getName] [[$tail getMTerm] getName]"
  }
  if { $old != $previous } {
    $tail disconnect
    $tail connect $previous
    if { $old != "NULL" } {
      lappend unused_nets [$old getName]
    }
  }
}

# Nets are held by name, since one can be listed twice and a handle to a
# destroyed net must never be used.
set removed 0
set removed_buffers {}
while { [llength $unused_nets] > 0 } {
  set net [$block findNet [lindex $unused_nets 0]]
  set unused_nets [lrange $unused_nets 1 end]
  if { $net == "NULL" || [llength [$net getBTerms]] > 0 } {
    continue
  }
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if { $loads > 0 || $driver == "" || ![string match BUF* [[$driver getMaster] getName]] } {
    continue
  }
  set input [[$driver findITerm A] getNet]
  dict set removed_buffers [$driver getName] 1
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  if { $input != "NULL" } {
    lappend unused_nets [$input getName]
  }
  incr removed
}

set moved 0
dict for { key net_name } $functional {
  lassign $key inst_name pin
  if { [dict exists $removed_buffers $inst_name] } {
    continue
  }
  set iterm [[$block findInst $inst_name] findITerm $pin]
  set net [$iterm getNet]
  if { $net == "NULL" || [$net getName] != $net_name } {
    puts "scan_restitch.tcl: $inst_name/$pin moved from $net_name"
    incr moved
  }
}
if { $moved > 0 } {
  error "scan_restitch.tcl: $moved functional pins changed their nets"
}

set file [open $::env(RESULTS_DIR)/scan_chains_cts.txt w]
set same 0
set pairs 0
foreach chain [lsort -integer -index 0 $new_chains] {
  lassign $chain index head tail names
  puts $file "[lindex $input_names $index] [join $names { }]"
  set previous ""
  foreach name $names {
    set clock [[[$block findInst $name] findITerm CLK] getNet]
    if { $previous != "" } {
      incr pairs
      if { $clock == $previous } {
        incr same
      }
    }
    set previous $clock
  }
}
close $file
puts "Restitched [llength $new_chains] chains: $same of $pairs neighbour pairs share a leaf clock net, $removed unused buffers removed"
