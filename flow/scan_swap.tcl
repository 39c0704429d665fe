# SCAN FLOP SWAP
# Every DFFHQNxN becomes the SDFHxN of its Vt. The kit's scan flops have QN
# only, like the plain ones, so data and clock keep their nets. The scan input
# is left open here and joined by scan_stitch.tcl once the cells have places.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet $::env(SCAN_ENABLE_NET)]
if { $scan_enable == "NULL" } {
  error "scan_swap.tcl: no net $::env(SCAN_ENABLE_NET)"
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt] } {
    continue
  }
  set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_${vt}"]
  if { $scan_master == "NULL" } {
    error "scan_swap.tcl: no scan twin for $master_name"
  }

  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" } {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] == "CORE" && [$master isSequential]
       && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]] } {
    puts "scan_swap.tcl: [$inst getName] ([$master getName]) has no scan twin"
    incr plain
  }
}
if { $plain > 0 } {
  error "scan_swap.tcl: $plain registers are not scan flops"
}
puts "Swapped $swapped flops for scan flops"
