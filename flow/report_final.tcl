source $::env(FLOW_DIR)/checks.tcl

# TIMING ON EXTRACTED PARASITICS
report_stage 6_final
