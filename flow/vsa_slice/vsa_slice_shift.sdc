# vsa_slice scan shift mode

# Mode
# Scan enable is high while the chains shift
set_case_analysis 1 [get_ports scan_en]
# Test mode is high while the chains shift
set_case_analysis 1 [get_ports test_mode]

# Shift clock
create_clock -name clk_main -period 10000 [get_ports clk_main]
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

# Every port
# The tester gives 3 ns of the 10 ns shift period on each side.  Inside the
# block every input of a partition still comes from a register, in the top
# or in the next partition, so its earliest arrival is a fast-corner clock to
# output of 15 ps, as in functional mode.
set inputs [get_ports {ing_i* rd_i* rq_i* ev_i* rst_main_n slice_id* scan_en test_mode scan_in*}]
set outputs [get_ports {ing_o* rd_o* rq_o* ev_o* scan_out*}]
set_input_delay {*}$outside -max 3000 $inputs
set_input_delay {*}$outside -min 15 $inputs
set_output_delay {*}$outside -max 3000 $outputs
set_output_delay {*}$outside -min 0 $outputs
