# FLAT TIMING OF ONE MODE AT ONE CORNER
# Each corner is timed in a session of its own: with two corners loaded, a
# generated clock takes the latency of one into the other.
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report_dir $::env(FLAT_REPORT_DIR)
file mkdir $report_dir
set summary [open $report_dir/summary.txt w]
puts $summary "session mode=$mode corner=$corner"

# LIBRARIES AND NETLISTS
# The slice is linked from its routed netlist, so its paths and clock tree are
# timed cell by cell, not through its timing view.
foreach lib $::env(FLAT_LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design tlsu_top

set slices [lmap cell [get_cells -filter "ref_name == tlsu_slice" *] { get_full_name $cell }]
if { [llength $slices] == 0 } {
  error "no instance of tlsu_slice in $::env(FLAT_TOP_NETLIST)"
}
puts $summary "design slices=[llength $slices] cells=[llength [get_cells -hierarchical *]]"

# PARASITICS
# One extraction of the slice serves every instance.
read_spef $::env(FLAT_TOP_SPEF)
foreach slice $slices {
  read_spef -path $slice $::env(FLAT_SLICE_SPEF)
}

# TOP CONSTRAINTS
# The top's constraints name the slices' pins as path ends, which they are in
# the slice's timing view. Flat, such a pin lies inside a path, so -from and
# -to on it become -through. Global derates are noted, to be compared with
# the slice's.
namespace eval ::flat {
  variable exceptions {set_false_path set_multicycle_path set_max_delay set_min_delay}
  variable global_derates {}
  variable log {}
}

proc ::flat::all_block_pins { objects } {
  if { [llength $objects] == 0 } {
    return 0
  }
  foreach object $objects {
    if { [sta::object_type $object] ne "Pin" || ![$object is_hierarchical] } {
      return 0
    }
  }
  return 1
}

proc ::flat::through_block_pins { command arguments } {
  set first {}
  set middle {}
  set last {}
  for { set index 0 } { $index < [llength $arguments] } { incr index } {
    set word [lindex $arguments $index]
    if { $word in {-from -rise_from -fall_from -to -rise_to -fall_to -through -rise_through -fall_through -comment} } {
      incr index
      set value [lindex $arguments $index]
      if { $word ni {-through -rise_through -fall_through -comment} && [::flat::all_block_pins $value] } {
        set through [string map {from through to through} $word]
        lappend ::flat::log "top: $command $word on [llength $value] slice pins, timed as $through"
        if { [string match *from $word] } {
          lappend first $through $value
        } else {
          lappend last $through $value
        }
      } else {
        lappend middle $word $value
      }
    } else {
      lappend middle $word
    }
  }
  list {*}$first {*}$middle {*}$last
}

# The derate's options and factor when it has no objects, else an empty string.
proc ::flat::global_derate { arguments } {
  set options {}
  set words {}
  foreach word $arguments {
    if { [string index $word 0] eq "-" && ![string is double -strict $word] } {
      lappend options $word
    } else {
      lappend words $word
    }
  }
  if { [llength $words] != 1 } {
    return ""
  }
  list [lsort $options] [expr { double([lindex $words 0]) }]
}

foreach command $::flat::exceptions {
  rename ::$command ::flat::sta_$command
  proc ::$command { args } [format {
    ::flat::sta_%1$s {*}[::flat::through_block_pins %1$s $args]
  } $command]
}
rename ::set_timing_derate ::flat::sta_set_timing_derate
proc ::set_timing_derate { args } {
  set derate [::flat::global_derate $args]
  if { $derate ne "" } {
    lappend ::flat::global_derates $derate
  }
  ::flat::sta_set_timing_derate {*}$args
}

# The port budgets count from the mean arrival of the routed tree.
set ::clock_tree_built 1
read_sdc $::env(FLAT_TOP_SDC)

foreach command [concat $::flat::exceptions set_timing_derate] {
  rename ::$command {}
  rename ::flat::sta_$command ::$command
}

# SLICE CONSTRAINTS
# The slice's constraints are read again inside every instance, without those
# on its ports and clock, since the top drives those pins. What remains names
# cells, pins and nets inside the slice. A global derate must equal the top's,
# and an exception on a slice port stops the session, since neither can be
# given to one instance alone.
set port_commands {create_clock create_generated_clock set_input_delay set_output_delay
  set_driving_cell set_load set_input_transition set_clock_uncertainty set_clock_latency
  set_clock_transition set_max_transition set_max_capacitance set_max_fanout source}
set inner_commands {set_timing_derate set_false_path set_multicycle_path set_max_delay
  set_min_delay set_disable_timing set_case_analysis}

set slice_commands {}
set text ""
set file [open $::env(FLAT_SLICE_SDC)]
foreach line [split [read $file] "\n"] {
  append text $line "\n"
  if { [string index $line end] eq "\\" || ![info complete $text] } {
    continue
  }
  set command [string trim $text]
  set text ""
  if { $command ne "" && [string index $command 0] ne "#" } {
    lappend slice_commands $command
  }
}
close $file

namespace eval ::slice_sdc {}
set mapped 0
set skipped 0
foreach command $slice_commands {
  set name [lindex [regexp -inline {^\S+} $command] 0]
  set on_ports [regexp {get_ports|all_inputs|all_outputs} $command]
  if { $name eq "set" } {
    if { [string first "\[" $command] >= 0 } {
      lappend ::flat::log "slice: skipped, set from a command: $command"
      incr skipped
    } else {
      namespace eval ::slice_sdc [list variable [lindex $command 1]]
      namespace eval ::slice_sdc $command
    }
  } elseif { $name in $port_commands || ($name eq "set_case_analysis" && $on_ports) } {
    lappend ::flat::log "slice: skipped, port or clock constraint: $command"
    incr skipped
  } elseif { $name ni $inner_commands } {
    error "slice constraint that flat timing cannot place: $command"
  } elseif { $on_ports } {
    error "slice exception on a slice port, which flat timing cannot place: $command"
  } elseif { $name eq "set_timing_derate" && [string first "\[" $command] < 0
             && [set derate [::flat::global_derate [lrange [namespace eval ::slice_sdc [list subst $command]] 1 end]]] ne "" } {
    if { $derate ni $::flat::global_derates } {
      error "slice global derate differs from the top's: $command"
    }
    lappend ::flat::log "slice: the top sets the same global derate: $command"
  } else {
    foreach slice $slices {
      current_instance $slice
      namespace eval ::slice_sdc $command
      current_instance
    }
    lappend ::flat::log "slice: applied in [llength $slices] instances: $command"
    incr mapped
  }
}
puts $summary "constraints slice_mapped=$mapped slice_skipped=$skipped"

# The top's parasitics are read again after its constraints, so that the
# loads they set on its ports are timed with the wires.
set_propagated_clock [all_clocks]
read_spef $::env(FLAT_TOP_SPEF)

# INPUTS AND ANNOTATION
# Drivers without parasitics are counted where they have loads. Unused ports
# and unloaded adder outputs have no wire to extract.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated 0
set unannotated_loaded {}
foreach line [lrange [split $annotation "\n"] 1 end] {
  set pin_name [string trim $line]
  if { $pin_name eq "" || [string match "Found *" $pin_name] } {
    continue
  }
  incr unannotated
  set pin [get_pins -quiet $pin_name]
  if { $pin eq "" } {
    set pin [get_ports -quiet $pin_name]
  }
  if { $pin eq "" } {
    lappend unannotated_loaded "$pin_name (not found)"
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if { $net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0 } {
    lappend unannotated_loaded $pin_name
  }
}
# Unclocked registers, untimed endpoints, loops and clocks that meet at one
# register, which would leave paths of the flat design out.
with_output_to_variable unconstrained {
  check_setup -verbose -no_clock -unconstrained_endpoints -multiple_clock -loops -generated_clocks
}
set warnings [regexp -all -line {^Warning} $unconstrained]
puts $summary "constrained warnings=$warnings"

set report [open $report_dir/inputs.rpt w]
foreach variable {FLAT_TOP_NETLIST FLAT_SLICE_NETLIST FLAT_TOP_SPEF FLAT_SLICE_SPEF FLAT_TOP_SDC FLAT_SLICE_SDC} {
  puts $report "$variable $::env($variable)"
}
puts $report "libraries:\n  [join $::env(FLAT_LIB_FILES) "\n  "]"
puts $report "slices: $slices"
puts $report "\nconstraints:\n  [join $::flat::log "\n  "]"
puts $report "\nconstraint gaps: $warnings\n$unconstrained"
puts $report "\nunannotated drivers with loads: [llength $unannotated_loaded]"
foreach pin_name [lrange $unannotated_loaded 0 199] {
  puts $report "  $pin_name"
}
close $report
puts $summary "parasitics unannotated=$unannotated unannotated_loaded=[llength $unannotated_loaded]"

# SETUP AND HOLD
# Slacks, sums and counts are in the kit's time unit (ps).
foreach { check side } {setup max hold min} {
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  set violators [sta::endpoint_violation_count $side]
  set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  set endpoint none
  if { $path ne "" } {
    set endpoint [get_full_name [get_property $path endpoint]]
  }
  puts $summary [format "%s worst=%.2f tns=%.2f violators=%d endpoint=%s" \
    $check $worst $total $violators $endpoint]

  with_output_to_variable text {
    report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format end
    report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
      -format full_clock_expanded -fields {slew capacitance fanout} -digits 2
  }
  set file [open $report_dir/$check.rpt w]
  puts $file [format "%s, %s mode, %s corner: worst slack %.2f ps, total negative slack %.2f ps, %d violating endpoints\n" \
    $check $mode $corner $worst $total $violators]
  puts $file $text
  close $file
}

# CLOCK INSERTION AND SKEW
# Every sink of each clock is measured, the clock gates' clock pins included.
# The divider flop in front of the register clock's mux is that clock's source
# and is tapped early on purpose, so it and its paths are reported apart and,
# like the clock gates, held to no limit of the plan.
# A sink's insertion is the mean of its early and late arrival from the clk
# port, so the 5% derates cancel. That of clk_reg includes the divider.
set sink_pins [all_registers -clock_pins]
set endpoints [all_registers -data_pins]
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  foreach pin [get_pins -of_objects $gate] {
    switch [get_name $pin] {
      CLK { lappend sink_pins $pin }
      ENA - SE { lappend endpoints $pin }
    }
  }
}

set dividers {}
foreach mux [get_cells -hierarchical *u_clock_mux] {
  foreach output [get_pins -of_objects $mux -filter "direction == output"] {
    foreach cell [get_fanin -to $output -startpoints_only -only_cells -trace_arcs all] {
      dict set dividers [get_full_name $cell] 1
    }
  }
}
if { [dict size $dividers] == 0 } {
  error "flat_timing.tcl: no divider flop in front of the register clock's mux"
}

set clockless {}
foreach pin $sink_pins {
  set cell [get_cells -of_objects $pin]
  set clock_names [lmap clock [get_property $pin clocks] { get_name $clock }]
  if { [llength $clock_names] != 1 } {
    lappend clockless [get_full_name $pin]
    continue
  }
  set clock [lindex $clock_names 0]
  set ref [get_property $cell ref_name]
  set slice ""
  regexp {^(u_slice_[^/]+)/} [get_full_name $cell] -> slice
  if { [string match ICG* $ref] } {
    set group gates
  } elseif { [dict exists $dividers [get_full_name $cell]] } {
    set group dividers
  } elseif { $ref eq "fakeram7_128x64" } {
    set group srams
  } elseif { $slice ne "" } {
    set group slice_flops
  } else {
    set group top_flops
  }
  set insertion [expr { ([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2 }]
  set sink($cell) [list $clock $group $slice $insertion $pin]

  # groups, flops and SRAMs together as registers
  set keys [list $clock/all $clock/$group]
  if { $group eq "dividers" } {
    set keys [list $clock/$group]
  } elseif { $group ne "gates" } {
    lappend keys $clock/registers
  }
  if { $slice ne "" } {
    lappend keys $clock/$slice/$group
  }
  foreach key $keys {
    lappend insertions($key) [list $insertion $pin]
  }
}
puts $summary "sinks pins=[llength $sink_pins] clockless=[llength $clockless] first=[lindex $clockless 0]"

set report [open $report_dir/clocks.rpt w]
puts $report "clock insertion and skew, $mode mode, $corner corner (ps)\n"
puts $report [format "%-8s %-26s %6s %8s %8s %8s %8s  %s" clock group sinks min mean max skew "earliest and latest sink"]
foreach key [lsort -dictionary [array names insertions]] {
  set sorted [lsort -real -index 0 $insertions($key)]
  set count [llength $sorted]
  lassign [lindex $sorted 0] least first
  lassign [lindex $sorted end] most last
  set mean [expr { [tcl::mathop::+ {*}[lmap item $sorted { lindex $item 0 }]] / $count }]
  set skew [expr { $most - $least }]
  lassign [split $key /] clock group
  puts $report [format "%-8s %-26s %6d %8.2f %8.2f %8.2f %8.2f  %s %s" $clock [join [lrange [split $key /] 1 end] /] \
    $count $least $mean $most $skew [get_full_name $first] [get_full_name $last]]
  if { [llength [split $key /]] == 2 } {
    puts $summary [format "insertion clock=%s group=%s sinks=%d min=%.2f mean=%.2f max=%.2f skew=%.2f earliest=%s latest=%s" \
      $clock $group $count $least $mean $most $skew [get_full_name $first] [get_full_name $last]]
  }
}

# Path skew is the capture sink's insertion less the launch sink's, for every
# register and SRAM in the fan-in of each data pin that hold checks. Its
# largest value costs hold, its smallest costs setup.
set checked 0
set pairs 0
foreach pin $endpoints {
  set slack [get_property $pin slack_min]
  if { $slack eq "INF" || $slack > 1e20 } {
    continue
  }
  set capture [get_cells -of_objects $pin]
  if { ![info exists sink($capture)] } {
    continue
  }
  incr checked
  lassign $sink($capture) clock group slice capture_insertion
  foreach launch [get_fanin -to $pin -startpoints_only -only_cells -trace_arcs enabled] {
    if { ![info exists sink($launch)] } {
      continue
    }
    incr pairs
    set skew [expr { $capture_insertion - [lindex $sink($launch) 3] }]
    set keys [list $clock/all $clock/$group]
    if { $group eq "dividers" || [lindex $sink($launch) 1] eq "dividers" } {
      set keys [list $clock/dividers]
    }
    foreach key $keys {
      if { ![info exists path_skew($key)] } {
        set path_skew($key) [list 0 $skew $launch $pin $skew $launch $pin]
      }
      lassign $path_skew($key) count hold hold_launch hold_capture setup setup_launch setup_capture
      if { $skew > $hold } {
        lassign [list $skew $launch $pin] hold hold_launch hold_capture
      }
      if { $skew < $setup } {
        lassign [list $skew $launch $pin] setup setup_launch setup_capture
      }
      set path_skew($key) [list [incr count] $hold $hold_launch $hold_capture $setup $setup_launch $setup_capture]
    }
  }
}
puts $summary "checked endpoints=$checked paths=$pairs"

puts $report "\nlaunch and capture skew of checked paths, by capture clock and sink (ps)\n"
puts $report [format "%-8s %-12s %8s %8s  %-60s %8s  %s" clock group paths hold "hold launch -> capture" setup "setup launch -> capture"]
foreach key [lsort -dictionary [array names path_skew]] {
  lassign $path_skew($key) count hold hold_launch hold_capture setup setup_launch setup_capture
  lassign [split $key /] clock group
  set hold_launch [get_full_name [lindex $sink($hold_launch) 4]]
  set setup_launch [get_full_name [lindex $sink($setup_launch) 4]]
  puts $report [format "%-8s %-12s %8d %8.2f  %-60s %8.2f  %s" $clock $group $count \
    $hold "$hold_launch -> [get_full_name $hold_capture]" $setup "$setup_launch -> [get_full_name $setup_capture]"]
  puts $summary [format "path_skew clock=%s group=%s paths=%d hold=%.2f hold_launch=%s hold_capture=%s setup=%.2f setup_launch=%s setup_capture=%s" \
    $clock $group $count $hold $hold_launch [get_full_name $hold_capture] $setup $setup_launch [get_full_name $setup_capture]]
}
close $report

# BLEND READ ROUND TRIP
# A read at the pins in cycle t returns at the pins in cycle t+6, and each
# stage has one cycle. The stages are followed into every slice and back,
# with the registers of each stage found from the pins between them. The
# shift mode has no such pipeline.
proc registers_before { pins } {
  lmap cell [get_fanin -to $pins -startpoints_only -only_cells] {
    if { [get_full_name $cell] eq "" } continue
    set cell
  }
}
proc registers_after { pins } {
  lmap cell [get_fanout -from $pins -endpoints_only -only_cells] {
    if { [get_full_name $cell] eq "" } continue
    set cell
  }
}

# Worst path of a stage at both checks, as 'setup=S hold=H'; 'none' where no path is found.
proc trip_stage { report name arguments } {
  foreach { option objects } $arguments {
    if { [llength $objects] == 0 } {
      puts $report "$name: no registers found for $option\n"
      return "setup=none hold=none"
    }
  }
  set result {}
  foreach { check side } {setup max hold min} {
    set path [lindex [find_timing_paths {*}$arguments -path_delay $side -group_path_count 1] 0]
    if { $path eq "" } {
      lappend result "$check=none"
      puts $report "$name $check: no path\n"
      continue
    }
    lappend result [format "%s=%.2f" $check [get_property $path slack]]
    with_output_to_variable text {
      report_checks {*}$arguments -path_delay $side -group_path_count 1 -format full -digits 2
    }
    puts $report "$name $check:\n$text"
  }
  join $result
}

if { $mode eq "func" } {
  set report [open $report_dir/blend_read.rpt w]
  set request_ports [get_ports {blend_rd_valid blend_rd_slot blend_rd_plane* blend_rd_quad*}]
  set return_ports [get_ports {blend_rd_rvalid blend_rd_rdata*}]
  set output_registers [registers_before $return_ports]
  foreach slice $slices {
    set slice_inputs [get_pins [list $slice/bl_rd_valid $slice/bl_rd_bank $slice/bl_rd_addr*]]
    set slice_outputs [get_pins [list $slice/bl_rd_rvalid $slice/bl_rd_data*]]
    set input_registers [registers_before $slice_inputs]
    set slice_input_registers [registers_after $slice_inputs]
    set srams [get_cells -quiet $slice/* -filter "ref_name == fakeram7_128x64"]
    set slice_output_registers [registers_before $slice_outputs]
    set gather_registers [registers_after $slice_outputs]
    set stages [list \
      request_to_top [list -from $request_ports -to $input_registers] \
      top_to_slice [list -through $slice_inputs] \
      slice_to_sram [list -from $slice_input_registers -to $srams] \
      sram_to_slice_output [list -from $srams -to $slice_output_registers] \
      slice_to_gather [list -through $slice_outputs] \
      gather_to_top_output [list -from $gather_registers -to $output_registers] \
      top_output_to_pins [list -from $output_registers -to $return_ports]]
    set number 0
    foreach { name arguments } $stages {
      incr number
      puts $report "==== $slice stage $number, $name"
      puts $summary "trip slice=$slice stage=$number name=$name [trip_stage $report $name $arguments]"
    }
  }
  close $report
}

puts $summary "end"
close $summary
