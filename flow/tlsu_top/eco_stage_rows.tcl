# STAGING DEPTH
# The top depends on the slices' staging depth only through the reset value of
# the load engine's eight slice credits. Going from 7 rows to 6 clears bit 0 of
# each credit_q at reset. Synthesis builds that bit's next state as
# OR(next, reset asserted), the reset coming from the inverted output of the
# load_rst_n register. The OR becomes an AND with the reset's inverse, which one
# new inverter gives all eight gates: AND(next, not reset asserted). OR2x2 and
# AND2x2 have the same footprint, so the routed block keeps every cell in place,
# and only the inverter is placed.
set and_master [$db findMaster AND2x2_ASAP7_75t_R]
set inverter_master [$db findMaster INVx4_ASAP7_75t_R]

# FIND THE EIGHT RESET GATES
set reset_register [$block findInst {load_rst_n$_DFF_P_}]
if { $reset_register == "NULL" } {
  error "ECO: register load_rst_n not found"
}
set stage_rows_gates {}
for { set slice 0 } { $slice < 8 } { incr slice } {
  set register [$block findInst "u_load_engine.g_credit\[$slice\].credit_q\[0\]\$_DFF_P_"]
  if { $register == "NULL" } {
    error "ECO: credit register of slice $slice not found"
  }
  set data_net [[$register findITerm D] getNet]
  if { [llength [$data_net getITerms]] != 2 } {
    error "ECO: [$data_net getName] feeds more than the credit register"
  }
  set gate [[driver_of $data_net] getInst]
  if { ![regexp {^OR2x2_ASAP7_75t_} [[$gate getMaster] getName]] } {
    error "ECO: [$gate getName] is a [[$gate getMaster] getName], not an OR2x2"
  }
  set reset_pin ""
  foreach pin { A B } {
    set source [buffer_source [[$gate findITerm $pin] getNet]]
    if { [$source getInst] == $reset_register && [[$source getMTerm] getName] == "QN" } {
      set reset_pin $pin
    }
  }
  if { $reset_pin == "" } {
    error "ECO: neither input of [$gate getName] comes from load_rst_n's QN through buffers"
  }
  lappend stage_rows_gates [list $slice $gate $reset_pin]
  puts "ECO: slice $slice credit bit 0 gate [$gate getName], reset on pin $reset_pin"
}

# EDIT
set fixed {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend fixed $inst
  }
}

# The inverter starts at the gates' centre and legalization finds it a site.
set stage_rows_inverter [odb::dbInst_create $block $inverter_master eco_stage_rows_inverter]
set reset_net [odb::dbNet_create $block eco_stage_rows_reset]
dict set touched [$reset_net getName] $reset_net
set sum_x 0
set sum_y 0
foreach entry $stage_rows_gates {
  lassign $entry slice gate reset_pin
  set reset_iterm [$gate findITerm $reset_pin]
  set reset_source [$reset_iterm getNet]
  touch_nets $gate
  $gate swapMaster $and_master
  $reset_iterm disconnect
  $reset_iterm connect $reset_net
  lassign [$gate getLocation] x y
  set sum_x [expr { $sum_x + $x }]
  set sum_y [expr { $sum_y + $y }]
}
[$stage_rows_inverter findITerm A] connect $reset_source
[$stage_rows_inverter findITerm Y] connect $reset_net
$stage_rows_inverter setLocation [expr { $sum_x / [llength $stage_rows_gates] }] \
  [expr { $sum_y / [llength $stage_rows_gates] }]
$stage_rows_inverter setPlacementStatus PLACED

detailed_placement
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}

foreach entry $stage_rows_gates {
  lassign $entry slice gate reset_pin
  lassign [$gate getLocation] x y
  puts "ECO: slice $slice [$gate getName] now [[$gate getMaster] getName] at ([expr { $x / 1000.0 }], [expr { $y / 1000.0 }])"
}
lassign [$stage_rows_inverter getLocation] x y
puts "ECO: [$stage_rows_inverter getName] at ([expr { $x / 1000.0 }], [expr { $y / 1000.0 }])"
