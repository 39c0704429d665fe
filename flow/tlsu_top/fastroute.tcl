# ROUTING LAYERS
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# SLICE PIN EDGES
# Every slice pin lies on the edge that faces the channel between the rows, and
# the detailed router left its last shorts within about a um of those edges,
# where the wires from M6 and M7 drop to the pins. Global routing keeps half of
# the M6 and M7 tracks free in a band along each pin edge. The floorplan step
# reads this file before the slices are placed, and skips the bands.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr { round(2.0 * $dbu) }]
set die [$block getDieArea]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "tlsu_slice" || ![$inst isPlaced] } {
    continue
  }
  set box [$inst getBBox]
  set edge [expr { [$inst getOrient] == "MX" ? [$box yMax] : [$box yMin] }]
  set area [list [expr { [$box xMin] / double($dbu) }] [expr { ($edge - $band) / double($dbu) }] \
    [expr { [$box xMax] / double($dbu) }] [expr { ($edge + $band) / double($dbu) }]]
  foreach layer {M6 M7} {
    set_global_routing_region_adjustment $area -layer $layer -adjustment 0.5
  }
}
