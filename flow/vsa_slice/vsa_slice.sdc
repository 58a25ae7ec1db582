# vsa_slice flow constraints

# Main clock
set main_period 855
create_clock -name clk_main -period $main_period [get_ports clk_main]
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

# Macro clock gates before the tree
# Once the tree is built, each macro's clock gate hangs about 120 ps ahead of
# the registers that drive its enable: the macro's 35 ps lead, the buffer that
# hangs the pair on the tree and the gate's own delay into the macro's clock
# pin (run 31).  Until then the gates' clock pins are given that lead, so that
# placement and its repair time the gate enables as they will be.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  set macro_gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG* && full_name =~ *u_clock_gate*"]
  if {[llength $macro_gates]} {
    set_clock_latency -120 [get_pins -of_objects $macro_gates -filter "name == CLK"]
  }
}

# Boundary drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets from the mean register clock
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_main]

# Chain ports
# A hop runs from the edge register of one partition across it and one
# channel to the edge register of the next, in the 825 ps left after
# uncertainty.  The partition keeps 480 ps from its edge register to an
# output pin and 285 ps from an input pin to its edge register, which leaves
# 60 ps for a channel of 12 um, so 540 ps lie outside every chain input and
# 345 ps outside every chain output.  The earliest outside arrival is a
# fast-corner clock to output of 15 ps.  With the gated tree of release 1.2
# the top read the hold of the event chain and scan inputs from the
# partition's views up to 10 ps short of that (run 24: -10.4 ps at
# scan_in[1], -0.4 ps at ev_i[7]), so the flow repairs those against 20 ps
# less.
set chain_inputs [get_ports {ing_i* rd_i* rq_i* ev_i*}]
set chain_outputs [get_ports {ing_o* rd_o* rq_o* ev_o*}]
set_input_delay {*}$outside -max 540 $chain_inputs
set_input_delay {*}$outside -min 15 [get_ports {ing_i* rd_i* rq_i*}]
set_input_delay {*}$outside -min -5 [get_ports {ev_i*}]
set_output_delay {*}$outside -max 345 $chain_outputs
set_output_delay {*}$outside -min 0 $chain_outputs

# Reset, strap and scan data ports
# The reset comes from the top's reset pipeline register for the partition,
# placed at its south edge, with 250 ps outside.  The strap and scan data
# come from registers in the top with the chain budget.  Flat timing of
# run 27 read the reset 0.5 ps short of hold at FF, from the top's reset
# pipeline into partition 1, so the flow repairs the reset against 10 ps
# less.
set_input_delay {*}$outside -max 250 [get_ports rst_main_n]
set_input_delay {*}$outside -min 5 [get_ports rst_main_n]
set control_inputs [get_ports {slice_id* scan_in*}]
set_input_delay {*}$outside -max 540 $control_inputs
set_input_delay {*}$outside -min -5 $control_inputs
set_output_delay {*}$outside -max 345 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Input pin load
# The top's drivers were sized on release 1.1's partition, whose input pins
# load at most 4.6 fF.  Run 27 placed the input buffer of ing_i[156] 47 um
# from its pin, and the top's INVx2 there then drove 11.1 fF with a 335 ps
# slew at SS.  Every other input pin was 2.3 fF or less.  Repair keeps each
# input's own net at 3 fF or less.
set_max_capacitance 3 [get_ports {ing_i* rd_i* rq_i* ev_i* rst_main_n slice_id* scan_in*}]

# Mode ports
# scan_en and test_mode stay free here, so that repair covers the shift
# paths behind the clock gates too.  The sign-off modes hold them by case
# analysis.  They switch only between modes, so they get the whole cycle.
set mode_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -max 0 $mode_inputs
set_input_delay {*}$outside -min 0 $mode_inputs
