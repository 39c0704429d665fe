# SLICE ROWS
# Slices 0 to 3 form the near row just above the top's strip, slices 4 to 7 the
# far row, each row west to east. The near row is mirrored about the x axis
# (MX), so that the pins of both rows face the channel between the rows, where
# the top's column logic sits beside both slices of its column.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set slice_names {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "tlsu_slice" } {
    lappend slice_names [$inst getName]
  }
}
set slice_names [lsort -dictionary $slice_names]
if { [llength $slice_names] != 8 } {
  error "macros.tcl: found [llength $slice_names] slices, expected 8"
}

# The slice's pins lie on its own M3 and M5 tracks, which meet the top's only
# when the slice stands a whole number of both pitches (36 and 48 nm) from the
# die's west edge. Each slice therefore moves west to a multiple of 144 nm.
# Mirroring about the x axis keeps every x, so the near row stays on track.
set track_step 0.144

set index 0
foreach name $slice_names {
  set column [expr { $index % 4 }]
  set row [expr { $index / 4 }]
  set x [expr { $::env(TOP_EDGE_MARGIN) + $column * ($::env(SLICE_WIDTH) + $::env(TOP_SLICE_CHANNEL)) }]
  set x [expr { floor($x / $track_step + 1e-6) * $track_step }]
  set y [expr { $::env(TOP_STRIP_HEIGHT) + $row * ($::env(SLICE_HEIGHT) + $::env(TOP_ROW_CHANNEL)) }]
  set orientation [expr { $row == 0 ? "MX" : "R0" }]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  puts "Placed $name at $x $y $orientation"
  incr index
}
