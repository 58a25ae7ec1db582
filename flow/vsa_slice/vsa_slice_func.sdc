# vsa_slice functional mode

# Mode
# Scan enable is low in functional mode
set_case_analysis 0 [get_ports scan_en]
# Test mode is low in functional mode
set_case_analysis 0 [get_ports test_mode]

# Main clock
create_clock -name clk_main -period 855 [get_ports clk_main]
set_clock_uncertainty -setup 30 [get_clocks clk_main]
set_clock_uncertainty -hold 8 [get_clocks clk_main]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so its delays carry 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_128x64]

# Boundary drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets from the mean register clock
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_main]

# Chain ports
# The budget of a chain hop is derived in the flow constraints: 540 ps lie
# outside every chain input and 345 ps outside every chain output, and the
# earliest outside arrival is 15 ps.
set chain_inputs [get_ports {ing_i* rd_i* rq_i* ev_i*}]
set chain_outputs [get_ports {ing_o* rd_o* rq_o* ev_o*}]
set_input_delay {*}$outside -max 540 $chain_inputs
set_input_delay {*}$outside -min 15 $chain_inputs
set_output_delay {*}$outside -max 345 $chain_outputs
set_output_delay {*}$outside -min 0 $chain_outputs

# Reset, strap and test ports
set_input_delay {*}$outside -max 250 [get_ports rst_main_n]
set_input_delay {*}$outside -min 15 [get_ports rst_main_n]
set control_inputs [get_ports {slice_id* scan_en test_mode scan_in*}]
set_input_delay {*}$outside -max 540 $control_inputs
set_input_delay {*}$outside -min 15 $control_inputs
set_output_delay {*}$outside -max 345 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
