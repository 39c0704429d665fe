# SOUTH EDGE PINS
# Every signal pin lies on the south edge, west to east in the order of the pin
# order file (the neighbour's order, each bus in ascending bits).
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

# The file has a header row naming its columns; a pin is its port and, for a
# bus, its bit.
set ordered_pins {}
set columns {}
set stream [open $::env(TOP_PIN_ORDER)]
while { [gets $stream line] >= 0 } {
  if { [string trim $line] == "" || [string index $line 0] == "#" } {
    continue
  }
  set fields [split $line ,]
  if { $columns == {} } {
    set columns $fields
    continue
  }
  set port [lindex $fields [lsearch -exact $columns port]]
  set bit [lindex $fields [lsearch -exact $columns bit]]
  lappend ordered_pins [expr { $bit == "" ? $port : "$port\[$bit\]" }]
}
close $stream
if { [lsearch -exact $columns port] < 0 || [lsearch -exact $columns bit] < 0 } {
  error "pins.tcl: $::env(TOP_PIN_ORDER) has no port and bit columns"
}

foreach name $ordered_pins {
  if { [$block findBTerm $name] == "NULL" } {
    error "pins.tcl: $name of $::env(TOP_PIN_ORDER) is no port of the design"
  }
}
foreach bterm [$block getBTerms] {
  set type [$bterm getSigType]
  if { $type != "POWER" && $type != "GROUND" && [lsearch -exact $ordered_pins [$bterm getName]] < 0 } {
    error "pins.tcl: [$bterm getName] is missing from $::env(TOP_PIN_ORDER)"
  }
}
if { [llength $ordered_pins] != [llength [lsort -unique $ordered_pins]] } {
  error "pins.tcl: $::env(TOP_PIN_ORDER) names a pin twice"
}

# Even pins on M3 and odd ones on M5, so that neighbours on one layer are two
# pitches apart.
set pin_layers {M3 M5}
set edge_margin 2.0
set x_start [expr { [$die xMin] / double($dbu) + $edge_margin }]
set x_end [expr { [$die xMax] / double($dbu) - $edge_margin }]
set pitch [expr { ($x_end - $x_start) / [llength $ordered_pins] }]
set index 0
foreach name $ordered_pins {
  set layer [lindex $pin_layers [expr { $index % 2 }]]
  set x [expr { $x_start + ($index + 0.5) * $pitch }]
  place_pin -pin_name $name -layer $layer -location [list $x 0] -force_to_die_boundary
  incr index
}
puts "Placed $index pins on the south edge at a pitch of [format %.3f $pitch] um"
