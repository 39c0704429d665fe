source $::env(FLOW_DIR)/checks.tcl

# TIMING AT GLOBAL ROUTE
# Routing is judged here, on the global routes' parasitics, before the detailed
# router runs.
estimate_parasitics -global_routing
report_stage 5_grt
