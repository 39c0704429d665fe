# ARGUMENTS
lassign $argv top netlist sdc rtl_files black_boxes report_dir kept_modules

set_thread_count 4

# LIBRARIES
# Slow corner only. The macro's view comes last, since the first file sets the units.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)

set_dont_use $::env(SYNTH_DONT_USE)

# REGISTERS
# Registers keep their RTL names, count and polarity, so that the RTL check,
# the equivalence proof and scan see every one as written.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
foreach box $black_boxes {
  read_rtl -blackbox $box
}
read_rtl -top $top {*}$rtl_files

# The constraints find the register clock's test mux by the divider's instance
# path, so that module stays apart and its cells carry its path in the flat netlist.
if { $kept_modules != "" } {
  set_keep_hierarchy {*}$kept_modules
}
link_design $top
read_sdc -read_dir /opt/signoff $sdc

# Placement repairs the port buffers and wires, so the estimate follows OpenROAD's.
set_layout_estimate -figures {wires 1.5 wire_lag 0.7 latency_buffers 2.6 latency_growth 0.3}

synthesize -effort medium

# REPORTS
file mkdir $report_dir
report_results
report_cell_usage > $report_dir/synth_cells.txt
report_estimate > $report_dir/synth_estimate.txt
report_checks -path_count 20 > $report_dir/synth_checks.txt
stat > $report_dir/synth_stat.txt

write_netlist -flat -paths $netlist
