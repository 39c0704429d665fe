# TIMING VIEW OF ONE CORNER
# Each corner is written in a session of its own: with several corners loaded,
# every view takes the slow corner's clock-to-output, which hides hold at the top.
foreach lib $::env(VIEW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)

# The constraints are read between two readings of the parasitics, so that the
# port budgets count from the routed tree and the loads are timed with the wires.
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

# The top's tree reaches the clock pin, so the model counts no source latency.
set_clock_latency -source 0 [all_clocks]
write_timing_model -cell_name $::env(VIEW_CELL) $::env(VIEW_LIB)

# ABSTRACT
if { [info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF) != "" } {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
