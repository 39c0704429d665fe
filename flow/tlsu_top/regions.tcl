# BLEND PIN REGISTERS IN THE STRIP
# The blend router's column input registers and its read data output register
# must sit in the strip beside the blend pins, so that each long trip to and
# from the slices gets its own cycle. Left free, the placer spread them over the
# channels and the die's north margin, and rst_n then reached the write data
# clock gates 128 ps late. The placer keeps other cells out of a region, so
# the region is sized to its members at TOP_BLEND_REGION_DENSITY, along the
# blend pins and from the strip's south edge up.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set pin_xmin ""
set pin_xmax ""
foreach bterm [$block getBTerms] {
  if { ![string match blend_* [$bterm getName]] } {
    continue
  }
  set box [$bterm getBBox]
  if { $pin_xmin == "" || [$box xMin] < $pin_xmin } {
    set pin_xmin [$box xMin]
  }
  if { $pin_xmax == "" || [$box xMax] > $pin_xmax } {
    set pin_xmax [$box xMax]
  }
}
if { $pin_xmin == "" } {
  error "regions.tcl: no blend pins"
}

set strip_top ""
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "tlsu_slice" } {
    set y [[$inst getBBox] yMin]
    if { $strip_top == "" || $y < $strip_top } {
      set strip_top $y
    }
  }
}
set core [$block getCoreArea]
set members {}
set member_area 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [string match u_blend_router.g_column_input* $name] || [string match u_blend_router.blend_rd_rdata* $name] } {
    lappend members $inst
    set master [$inst getMaster]
    set member_area [expr { $member_area + double([$master getWidth]) * [$master getHeight] }]
  }
}
if { [llength $members] == 0 } {
  error "regions.tcl: no blend router registers found"
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set margin [expr { round($::env(TOP_BLEND_REGION_MARGIN) * $dbu) }]
set xmin [expr { max([$core xMin], $pin_xmin - $margin) }]
set xmax [expr { min([$core xMax], $pin_xmax + $margin) }]
set rows [expr { int(ceil($member_area / $::env(TOP_BLEND_REGION_DENSITY) / ($xmax - $xmin) / $row_height)) }]
set ymin [$core yMin]
set ymax [expr { min($ymin + $rows * $row_height, $strip_top - round(0.54 * $dbu)) }]

set region [odb::dbRegion_create $block blend_pin_registers]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $xmin $ymin $xmax $ymax
set group [odb::dbGroup_create $region blend_pin_registers]
foreach inst $members {
  $group addInst $inst
}
set members [llength $members]
puts [format "Region blend_pin_registers: %d cells in x %.2f to %.2f, y %.2f to %.2f um" $members \
  [expr { double($xmin) / $dbu }] [expr { double($xmax) / $dbu }] [expr { double($ymin) / $dbu }] [expr { double($ymax) / $dbu }]]
