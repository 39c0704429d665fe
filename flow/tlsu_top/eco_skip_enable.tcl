# SKIP ENABLE THROUGH ONE REGISTER
# The sequencer's skip_q took the skip enable from a second register,
# skip_early, behind an inverter of its QN. skip_q now takes the net at
# skip_early's D, and skip_early goes with the cells that fed skip_q from it.
# The scan chain that ran through skip_early closes over it: the loads of its
# QN move to the net at its scan input. No cell is placed.
set early_register [$block findInst {u_sequencer.skip_early$_DFF_P_}]
set skip_register [$block findInst {u_sequencer.skip_q$_DFF_P_}]
if { $early_register == "NULL" || $skip_register == "NULL" } {
  error "ECO: register skip_early or skip_q not found"
}
set enable_net [[$early_register findITerm D] getNet]
set early_net [[$early_register findITerm QN] getNet]
set scan_net [[$early_register findITerm SI] getNet]

# The cells from skip_early's QN to skip_q's D, each with one load and an odd
# number of them inverting, so that skip_q's D carries skip_early's value.
set between {}
set inversions 0
set net [[$skip_register findITerm D] getNet]
while { $net != $early_net } {
  if { [llength [$net getITerms]] != 2 } {
    error "ECO: [$net getName] on the way to skip_q has more than one load"
  }
  set cell [[driver_of $net] getInst]
  set master [[$cell getMaster] getName]
  if { [regexp {^INV} $master] } {
    incr inversions
  } elseif { ![regexp {^BUF} $master] } {
    error "ECO: [$cell getName] on the way to skip_q is a $master"
  }
  lappend between $cell
  set net [[$cell findITerm A] getNet]
}
if { $inversions % 2 != 1 } {
  error "ECO: $inversions inverters between skip_early and skip_q"
}

# EDIT
touch_nets $early_register
touch_nets $skip_register
set moved 0
foreach iterm [$early_net getITerms] {
  if { [$iterm getInst] == $early_register || [$iterm getInst] == [lindex $between end] } {
    continue
  }
  $iterm disconnect
  $iterm connect $scan_net
  incr moved
}
set skip_iterm [$skip_register findITerm D]
$skip_iterm disconnect
$skip_iterm connect $enable_net
foreach cell $between {
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] == "SIGNAL" } {
      dict unset touched [$net getName]
    }
  }
}
foreach cell $between {
  set output [[$cell findITerm Y] getNet]
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $output
}
dict unset touched [$early_net getName]
odb::dbInst_destroy $early_register
odb::dbNet_destroy $early_net
dict set touched [$enable_net getName] $enable_net
dict set touched [$scan_net getName] $scan_net
puts "ECO: skip_q takes [$enable_net getName]; skip_early and [llength $between] cells between go; $moved scan loads moved to [$scan_net getName]"
