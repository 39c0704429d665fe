# GLOBAL ROUTING GRID
# Capacity and usage of every gcell on M2 to M7, and the outline of each
# hardened block, for the congestion picture.
read_db $::env(GRID_DB)
set block [ord::get_db_block]
set grid [$block getGCellGrid]
if { $grid == "NULL" } {
  error "congestion_grid.tcl: $::env(GRID_DB) holds no global routing grid"
}
set tech [ord::get_db_tech]
set xs [$grid getGridX]
set ys [$grid getGridY]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(GRID_OUT) w]
puts $out "grid [llength $xs] [llength $ys] [expr { ([lindex $xs 1] - [lindex $xs 0]) / double($dbu) }] [expr { ([lindex $ys 1] - [lindex $ys 0]) / double($dbu) }]"

foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    puts $out "block [$inst getName] [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }] [expr { [$box xMax] / double($dbu) }] [expr { [$box yMax] / double($dbu) }]"
  }
}

foreach name { M2 M3 M4 M5 M6 M7 } {
  set layer [$tech findLayer $name]
  for { set j 0 } { $j < [llength $ys] } { incr j } {
    set capacity {}
    set usage {}
    for { set i 0 } { $i < [llength $xs] } { incr i } {
      lappend capacity [$grid getCapacity $layer $i $j]
      lappend usage [$grid getUsage $layer $i $j]
    }
    puts $out "capacity $name $j [join $capacity { }]"
    puts $out "usage $name $j [join $usage { }]"
  }
}
close $out
