# SRAM COLUMN
# The four macros stand in one column flush with the east edge of the core, pins
# (all on the left edge) facing the logic. Bank 0 sits below bank 1, and in each
# bank the low macro below the high one. The column starts a band above the south
# edge, where the port registers sit.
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

set south_band $::env(SLICE_SRAM_SOUTH_BAND)
set y [expr { [$core yMin] + round($south_band * $dbu) }]
foreach name $sram_names {
  set inst [$block findInst $name]
  set master [$inst getMaster]
  set x [expr { [$core xMax] - [$master getWidth] }]
  place_macro -macro_name $name -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
    -orientation R0 -exact
  puts "Placed $name at [expr { $x / double($dbu) }] [expr { $y / double($dbu) }] R0"
  set y [expr { $y + [$master getHeight] }]
}
