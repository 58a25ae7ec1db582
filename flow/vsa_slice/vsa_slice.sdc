# vsa_slice flow constraints

# Main clock
create_clock -name clk_main -period 943 [get_ports clk_main]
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
# A hop runs from a register in one partition over about 110 um of wire and
# one channel to a register in the next: about 55 ps clock to output, 90 ps
# of buffered wire and 25 ps setup at the slow corner, 170 ps of the 913 ps
# left after uncertainty.  Each partition keeps 365 ps for its own segment
# between pin and register, and the channel gets the remaining 183 ps, so
# 548 ps lie outside every chain pin.  The earliest outside arrival is a
# fast-corner clock to output of 15 ps.
set chain_inputs [get_ports {ing_i* rd_i* rq_i* ev_i*}]
set chain_outputs [get_ports {ing_o* rd_o* rq_o* ev_o*}]
set_input_delay {*}$outside -max 548 $chain_inputs
set_input_delay {*}$outside -min 15 $chain_inputs
set_output_delay {*}$outside -max 548 $chain_outputs
set_output_delay {*}$outside -min 0 $chain_outputs

# Reset, strap and scan data ports
# They come from registers in the top and take the chain budget.
set control_inputs [get_ports {rst_main_n slice_id* scan_in*}]
set_input_delay {*}$outside -max 548 $control_inputs
set_input_delay {*}$outside -min 15 $control_inputs
set_output_delay {*}$outside -max 548 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Mode ports
# scan_en and test_mode stay free here, so that repair covers the shift
# paths behind the clock gates too; the sign-off modes hold them by case
# analysis.  They switch only between modes, so they get the whole cycle.
set mode_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -max 0 $mode_inputs
set_input_delay {*}$outside -min 0 $mode_inputs
