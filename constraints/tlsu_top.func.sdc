# CLOCKS
create_clock -name clk -period 943 [get_ports clk]

# Register clock
# Defined on the output of the divider wrapper's test mux, never on the divider register
# itself, which stops the tree builder. The mux is a named kit cell; the pattern finds it both
# in the hierarchical netlist of synthesis and in the flat netlist of the layout.
set clock_mux [get_cells -hierarchical *u_clock_mux]
create_generated_clock -name clk_reg -source [get_ports clk] -divide_by 2 [get_pins -of_objects $clock_mux -filter "direction == output"]

# CASE ANALYSIS
# Functional mode: the test mux passes the divided clock and every scan flop takes its data input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival clk_reg]

# AXI4 master
set axi_inputs [get_ports -filter "direction == input" m_axi_*]
set axi_outputs [get_ports -filter "direction == output" m_axi_*]
set_input_delay {*}$core_clock -max 470 $axi_inputs
set_input_delay {*}$core_clock -min 0 $axi_inputs
set_output_delay {*}$core_clock -max 470 $axi_outputs
set_output_delay {*}$core_clock -min 0 $axi_outputs

# Blend port
set blend_inputs [get_ports -filter "direction == input" blend_*]
set blend_outputs [get_ports -filter "direction == output" blend_*]
set_input_delay {*}$core_clock -max 380 $blend_inputs
set_input_delay {*}$core_clock -min 0 $blend_inputs
set_output_delay {*}$core_clock -max 380 $blend_outputs
set_output_delay {*}$core_clock -min 0 $blend_outputs

# Commands and completions
set command_inputs [get_ports -filter "direction == input" {cmd_* cpl_*}]
set command_outputs [get_ports -filter "direction == output" {cmd_* cpl_*}]
set_input_delay {*}$core_clock -max 425 $command_inputs
set_input_delay {*}$core_clock -min 0 $command_inputs
set_output_delay {*}$core_clock -max 425 $command_outputs
set_output_delay {*}$core_clock -min 0 $command_outputs

# AXI4-Lite registers, on the register clock
set register_inputs [get_ports -filter "direction == input" s_axil_*]
set register_outputs [get_ports -filter "direction == output" s_axil_*]
set_input_delay {*}$register_clock -max 945 $register_inputs
set_input_delay {*}$register_clock -min 0 $register_inputs
set_output_delay {*}$register_clock -max 945 $register_outputs
set_output_delay {*}$register_clock -min 0 $register_outputs

# Core reset, test pins and register clock phase
set control_inputs [get_ports {rst_n test_mode scan_en}]
set_input_delay {*}$core_clock -max 470 $control_inputs
set_input_delay {*}$core_clock -min 0 $control_inputs
set_output_delay {*}$core_clock -max 470 [get_ports clk_reg_phase]
set_output_delay {*}$core_clock -min 0 [get_ports clk_reg_phase]

# SCAN INPUTS OF THE SLICES
# The slices' scan inputs share the m_axi_rdata pins with the R channel. With
# scan_en held at 0 every scan flop takes its data input, so scan_in reaches no
# register in this mode. The slice's equivalence proof at scan_en 0 (make
# equiv-slice) shows its netlist with the chains equal to the RTL without them.
# Setup is cut for this mode only; hold stays timed, and the shift mode times
# both.
set_false_path -setup -from [get_ports m_axi_rdata*] -to [get_pins u_slice_*/scan_in*]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# UNCERTAINTY
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_uncertainty -setup 28 [get_clocks clk_reg]
set_clock_uncertainty -hold 8 [get_clocks clk_reg]
