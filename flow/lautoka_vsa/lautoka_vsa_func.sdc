# Lautoka-VSA functional mode

source /opt/signoff/sdc.tcl

# Functional mode
# Scan and test mode are off in normal operation, and the chip holds the scan inputs low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports {scan_in[*]}]

# Main clock
set main_period 855
create_clock -name clk_main -period $main_period [get_ports clk_main]

# Sink clock
create_clock -name clk_sink -period 4000 [get_ports clk_sink]

# Ring clock
create_clock -name clk_ring -period 20000 [get_ports clk_ring]

# Crossing bound
# Every crossing is bounded by one main period less 100 ps, so that the skew
# between the bits of a pointer or level that clk_main launches stays under
# one of its periods with the launching registers' clock skew added.
set crossing_bound [expr {$main_period - 100}]

# Uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Derates
# The SRAM inside each partition has a typical view only, so it gets twice the margin.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_128x64]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {eg_valid eg_data[*] eg_kind[*]}]

# Ingress interface
set main_outside [at_mean_arrival clk_main]
set ingress_inputs [get_ports {in_valid in_data[*] in_sof in_eof}]
set_input_delay {*}$main_outside -max 380 $ingress_inputs
set_input_delay {*}$main_outside -min 0 $ingress_inputs
set_output_delay {*}$main_outside -max 380 [get_ports in_ready]
set_output_delay {*}$main_outside -min 0 [get_ports in_ready]

# Egress interface
set sink_outside [at_mean_arrival clk_sink]
set egress_outputs [get_ports {eg_valid eg_data[*] eg_kind[*]}]
set_input_delay {*}$sink_outside -max 1800 [get_ports eg_credit]
set_input_delay {*}$sink_outside -min 0 [get_ports eg_credit]
set_output_delay {*}$sink_outside -max 1800 $egress_outputs
set_output_delay {*}$sink_outside -min 0 $egress_outputs

# Ring interface
set ring_outside [at_mean_arrival clk_ring]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_outside -max 10000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 10000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Scan outputs
# The chains shift only in shift mode, so in functional mode nothing outside samples scan_out.
# One main period from the clock pin of the last register of each chain bounds it all the same.
# The bound leaves out the clock's insertion delay, which no outside register sees here.
set_max_delay $main_period -ignore_clock_latency -to [get_ports {scan_out[*]}]

# Reset synchronizers
# Each reset asserts asynchronously and is released through two stages in its own domain, so the
# path from the port is bounded by one main period and has no hold or removal check.
set reset_ports [get_ports {rst_main_n rst_sink_n rst_ring_n}]
set reset_stages [get_cells {u_rst_main_sync.stage* u_rst_*_pipe.stage* u_rst_sink_sync.stage* u_rst_ring_sync.stage*}]
set_max_delay $main_period -ignore_clock_latency -from $reset_ports -to $reset_stages
set_false_path -hold -from $reset_ports -to $reset_stages

# Egress FIFO pointers
# Both pointers cross in Gray code, one step at a time, into two-stage synchronizers.
set pointer_sync [get_pins {u_egress_fifo.u_write_ptr_sync.meta*/D u_egress_fifo.u_read_ptr_sync.meta*/D}]
set_max_delay $crossing_bound -ignore_clock_latency -to $pointer_sync
set_false_path -hold -to $pointer_sync

# Egress FIFO words
# A row is read on the sink side only after its write pointer has passed the synchronizer, two sink
# cycles after the row was written.
set fifo_rows [get_cells {u_egress_fifo.g_row*.row_q*}]
set_max_delay $crossing_bound -ignore_clock_latency -from $fifo_rows -to [get_clocks clk_sink]
set_false_path -hold -from $fifo_rows -to [get_clocks clk_sink]

# Initial credit count
# CREDIT_INIT crosses by a toggle handshake: request and acknowledge each cross as a level into a
# two-stage synchronizer, and the offered value is held from the request's toggle until the
# acknowledge returns. The sink side takes it one sink cycle after the synchronized request
# changes, at least two sink cycles after the value settled.
set credit_sync [get_pins {u_credit_link.u_req_sync.meta*/D u_credit_offer.u_ack_sync.meta*/D}]
set_max_delay $crossing_bound -ignore_clock_latency -to $credit_sync
set_false_path -hold -to $credit_sync
set credit_offer [get_cells {u_credit_offer.init_offer*}]
set_max_delay $crossing_bound -ignore_clock_latency -from $credit_offer -to [get_clocks clk_sink]
set_false_path -hold -from $credit_offer -to [get_clocks clk_sink]

# Ring request and acknowledge
# The four-phase handshake crosses as two levels, each into a two-stage synchronizer; the second bit
# of the acknowledge synchronizer carries the main reset level.
set handshake_sync [get_pins {u_ring_access.u_req_sync.meta*/D u_ring_node.u_main_sync.meta*/D}]
set_max_delay $crossing_bound -ignore_clock_latency -to $handshake_sync
set_false_path -hold -to $handshake_sync

# Ring request fields
# The ring node holds the request fields while the request is up, and the main side takes them only
# after the synchronized request is seen.
set request_fields [get_cells {u_ring_node.access_*}]
set_max_delay $crossing_bound -ignore_clock_latency -from $request_fields -to [get_clocks clk_main]
set_false_path -hold -from $request_fields -to [get_clocks clk_main]

# Ring answer fields
# The main side holds the read data and error flag while the acknowledge is up, and the ring node
# takes them only after the synchronized acknowledge is seen.
set answer_fields [get_cells {u_ring_access.ring_rdata* u_ring_access.ring_error*}]
set_max_delay $crossing_bound -ignore_clock_latency -from $answer_fields -to [get_clocks clk_ring]
set_false_path -hold -from $answer_fields -to [get_clocks clk_ring]

# Reset levels
# Each side of the egress FIFO sees the other side's synchronized reset through a two-stage synchronizer.
set reset_levels [get_pins {u_egress_fifo.u_sink_reset_sync.meta*/D u_egress_fifo.u_main_reset_sync.meta*/D}]
set_max_delay $crossing_bound -ignore_clock_latency -to $reset_levels
set_false_path -hold -to $reset_levels
