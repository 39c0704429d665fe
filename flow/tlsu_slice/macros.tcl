# SRAM COLUMN
# The four macros stand in one column flush with the east edge of the core, pins
# (all on the left edge) facing the logic. Bank 0 sits below bank 1, and in each
# bank the low macro below the high one. The column starts a band above the south
# edge, where the port registers sit. The macros stand six M4 tracks apart,
# since the router could not reach a pin at the edge of one macro that abutted
# the next.
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]

set sram_names {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "fakeram7_128x64" } {
    lappend sram_names [$inst getName]
  }
}
set sram_names [lsort -dictionary $sram_names]
if { [llength $sram_names] != 4 } {
  error "macros.tcl: found [llength $sram_names] SRAMs, expected 4"
}

# The macro's pins are M4 stubs on its west edge. The router reaches them only
# when each lies on an M4 track and under an M5 track, so the column is moved
# to the first place south-west of the plan where the first pin does.
proc track_at_or_below { layer_name direction position } {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  set tracks [expr { $direction == "x" ? [$grid getGridX] : [$grid getGridY] }]
  set found [lindex $tracks 0]
  foreach track $tracks {
    if { $track <= $position } {
      set found $track
    }
  }
  return $found
}

set master [[ord::get_db] findMaster fakeram7_128x64]
set pin_x 0
set pin_y 0
foreach mterm [$master getMTerms] {
  if { [$mterm getSigType] == "SIGNAL" } {
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set pin_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set pin_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    break
  }
}

set south_band $::env(SLICE_SRAM_SOUTH_BAND)
set planned_x [expr { [$core xMax] - [$master getWidth] }]
set planned_y [expr { [$core yMin] + round($south_band * $dbu) }]
set x [expr { [track_at_or_below M5 x [expr { $planned_x + $pin_x }]] - $pin_x }]
set y [expr { [track_at_or_below M4 y [expr { $planned_y + $pin_y }]] - $pin_y }]
foreach name $sram_names {
  set inst [$block findInst $name]
  place_macro -macro_name $name -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
    -orientation R0 -exact
  puts "Placed $name at [expr { $x / double($dbu) }] [expr { $y / double($dbu) }] R0"
  set y [expr { $y + [$master getHeight] + round($::env(SLICE_SRAM_GAP) * $dbu) }]
}
