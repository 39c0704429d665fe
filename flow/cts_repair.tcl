# SRAM CLOCK PINS ON THE REGISTER TREE
# Each SRAM gets a buffer of its own beside its clock pin, a twin of the nearest
# leaf buffer of the register tree and fed from the same net, so that the SRAM
# is clocked at the registers' latency.
set block [ord::get_db_block]
set leaf_buffers {}
foreach inst [$block getInsts] {
  if { ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] != "CLOCK" || [$iterm getNet] == "NULL" } {
      continue
    }
    foreach driver [[$iterm getNet] getITerms] {
      if { [$driver isOutputSignal] && [string match BUF* [[[$driver getInst] getMaster] getName]] } {
        dict set leaf_buffers [[$driver getInst] getName] 1
      }
    }
  }
}
if { [dict size $leaf_buffers] == 0 } {
  error "cts_repair.tcl: the clock tree has no leaf buffers"
}

# The net at the top of a chain of buffers, so that an SRAM never lands behind a
# clock gate.
proc tree_root { net } {
  while { 1 } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "" } {
      return [$net getName]
    }
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] } {
        set net [$iterm getNet]
      }
    }
  }
}

set index 0
foreach pin $::macro_clock_pins {
  lassign $pin inst_name pin_name net_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set pin_box [$iterm getBBox]
  set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
  set pin_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]

  set nearest ""
  set nearest_distance 0
  foreach name [dict keys $leaf_buffers] {
    set leaf [$block findInst $name]
    if { [tree_root [[$leaf findITerm A] getNet]] != $net_name } {
      continue
    }
    set box [$leaf getBBox]
    set distance [expr { abs([$box xMin] - $pin_x) + abs([$box yMin] - $pin_y) }]
    if { $nearest == "" || $distance < $nearest_distance } {
      set nearest $name
      set nearest_distance $distance
    }
  }

  if { $nearest == "" } {
    error "cts_repair.tcl: no leaf buffer of the tree of $net_name"
  }
  set leaf [$block findInst $nearest]
  set source_net [[$leaf findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$leaf getMaster] "sram_clock_buffer_$index"]
  set width [[$leaf getMaster] getWidth]
  $buffer setLocation [expr { $pin_x - 2 * $width }] $pin_y
  $buffer setPlacementStatus PLACED
  set clock_net [odb::dbNet_create $block "sram_clock_$index"]
  $clock_net setSigType CLOCK
  foreach buffer_iterm [$buffer getITerms] {
    if { [$buffer_iterm isInputSignal] } {
      $buffer_iterm connect $source_net
    } elseif { [$buffer_iterm isOutputSignal] } {
      $buffer_iterm connect $clock_net
    }
  }
  $iterm connect $clock_net
  puts "Hung $inst_name/$pin_name on [$source_net getName] beside leaf buffer $nearest"
  incr index
}
global_connect
detailed_placement

source $::env(FLOW_DIR)/cts_timing.tcl
