# CONSTRAINTS THAT MATCH NOTHING
# The constraints are sourced once more with every object query counting its
# misses. A query that finds nothing only warns in read_sdc, and the constraint
# it fed is dropped without a trace, so such a miss stops the flow here.
set ::constraint_misses {}
set queries {get_ports get_pins get_cells get_nets get_clocks}
foreach query $queries {
  rename ::$query ::checked_$query
  proc ::$query { args } [string map [list QUERY $query] {
    set found [::checked_QUERY {*}$args]
    if { [llength $found] == 0 && [lsearch -exact $args -quiet] < 0 } {
      lappend ::constraint_misses "QUERY $args"
    }
    return $found
  }]
}
source $::env(CHECKED_SDC_FILE)
foreach query $queries {
  rename ::$query {}
  rename ::checked_$query ::$query
}
foreach miss $::constraint_misses {
  puts "Constraint matches nothing: $miss"
}
if { [llength $::constraint_misses] > 0 } {
  error "check_constraints.tcl: [llength $::constraint_misses] constraints match nothing"
}
puts "Every object query of the constraints matches"
