# SOUTH EDGE PINS
# West to east: store data, load beat and setup, then reset, clock and scan
# near the middle, then blend write and blend read. This is the order of the
# units in the top's strip (gather at the west, distribution next, the blend
# router in the middle). The blend groups sit at the east end, next to the SRAM
# column, because their path to the macros has one cycle with no spare stage.
set pin_groups {
  {st_*}
  {ld_*}
  {scan_in* rst_n clk scan_en scan_out*}
  {bl_wr_*}
  {bl_rd_*}
}
set pin_layers {M3 M5}

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

set ordered_pins {}
foreach group $pin_groups {
  set members {}
  foreach pattern $group {
    set matches {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if { [string match $pattern $name] && [lsearch -exact $ordered_pins $name] < 0
           && [lsearch -exact $members $name] < 0 } {
        lappend matches $name
      }
    }
    lappend members {*}[lsort -dictionary $matches]
  }
  lappend ordered_pins {*}$members
}

if { [llength $ordered_pins] != [llength [$block getBTerms]] } {
  error "pins.tcl: [llength $ordered_pins] of [llength [$block getBTerms]] ports fall in a pin group"
}

# Even pins on M3 and odd ones on M5, so that neighbours on one layer are two
# pitches apart. The pins stop west of the SRAM column: the band under it is
# too low for the nets of pins there to turn west (the first routes overflowed
# 272 tracks there).
set edge_margin 1.0
set sram_width [expr { [[[ord::get_db] findMaster fakeram7_128x64] getWidth] / double($dbu) }]
set x_start [expr { [$die xMin] / double($dbu) + $edge_margin }]
set x_end [expr { [[$block getCoreArea] xMax] / double($dbu) - $sram_width - $edge_margin }]
set pitch [expr { ($x_end - $x_start) / [llength $ordered_pins] }]
set index 0
foreach name $ordered_pins {
  set layer [lindex $pin_layers [expr { $index % 2 }]]
  set x [expr { $x_start + ($index + 0.5) * $pitch }]
  place_pin -pin_name $name -layer $layer -location [list $x 0] -force_to_die_boundary
  incr index
}
puts "Placed $index pins on the south edge at a pitch of [format %.3f $pitch] um"
