# CLOCKS
set period 943
create_clock -name clk -period $period [get_ports clk]

# CASE ANALYSIS
# Functional mode: every scan flop takes its data input.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
# Each output drives 34 to 48 fF of top wiring to the strip, so repair sizes the
# output drivers for 40 fF.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 40 [all_outputs]

# PORT BUDGETS
# Every port is registered in the slice and at the top, so the top's launch, wire and
# capture take 60% of the period outside and the slice keeps the rest.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set outside [expr {0.6 * $period}]
set_input_delay {*}$core_clock -max $outside [all_inputs -no_clocks]
set_input_delay {*}$core_clock -min 0 [all_inputs -no_clocks]
set_output_delay {*}$core_clock -max $outside [all_outputs]
set_output_delay {*}$core_clock -min 0 [all_outputs]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has a typical view only, which every corner reads, so its delays carry 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_128x64]

# UNCERTAINTY
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
