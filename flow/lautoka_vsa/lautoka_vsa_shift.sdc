# Lautoka-VSA scan shift mode

source /opt/signoff/sdc.tcl

# Shift mode
# Scan enable and test mode are held high while the chains shift.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Clocks
# Every clock runs at the tester's shift period.
set shift_period 10000
create_clock -name clk_main -period $shift_period [get_ports clk_main]
create_clock -name clk_sink -period $shift_period [get_ports clk_sink]
create_clock -name clk_ring -period $shift_period [get_ports clk_ring]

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

# Main clock ports
# Test mode passes each reset port straight to its domain, so the reset ports are timed as data.
set main_outside [at_mean_arrival clk_main]
set main_inputs [get_ports {in_valid in_data[*] in_sof in_eof rst_main_n scan_en test_mode}]
set main_inputs [concat $main_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]]
set main_outputs [get_ports {in_ready scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_input_delay {*}$main_outside -max 3000 $main_inputs
set_input_delay {*}$main_outside -min 0 $main_inputs
set_output_delay {*}$main_outside -max 3000 $main_outputs
set_output_delay {*}$main_outside -min 0 $main_outputs

# Sink clock ports
set sink_outside [at_mean_arrival clk_sink]
set sink_inputs [get_ports {eg_credit rst_sink_n scan_in[10]}]
set sink_outputs [get_ports {eg_valid eg_data[*] eg_kind[*] scan_out[10]}]
set_input_delay {*}$sink_outside -max 3000 $sink_inputs
set_input_delay {*}$sink_outside -min 0 $sink_inputs
set_output_delay {*}$sink_outside -max 3000 $sink_outputs
set_output_delay {*}$sink_outside -min 0 $sink_outputs

# Ring clock ports
set ring_outside [at_mean_arrival clk_ring]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] rst_ring_n scan_in[11]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*] scan_out[11]}]
set_input_delay {*}$ring_outside -max 3000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 3000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Reset synchronizers
# Each reset still asserts asynchronously at its synchronizer, whose stages are bounded by one main
# period from the port and have no hold or removal check.
set reset_ports [get_ports {rst_main_n rst_sink_n rst_ring_n}]
set reset_stages [get_cells {u_rst_main_sync.stage* u_rst_*_pipe.stage* u_rst_sink_sync.stage* u_rst_ring_sync.stage*}]
set_max_delay $shift_period -ignore_clock_latency -from $reset_ports -to $reset_stages
set_false_path -hold -from $reset_ports -to $reset_stages

# Egress FIFO pointers
# Both pointers cross in Gray code, one step at a time, into two-stage synchronizers.
set pointer_sync [get_pins {u_egress_fifo.u_write_ptr_sync.meta*/D u_egress_fifo.u_read_ptr_sync.meta*/D}]
set_max_delay $shift_period -ignore_clock_latency -to $pointer_sync
set_false_path -hold -to $pointer_sync

# Egress FIFO words
# A row is read on the sink side only after its write pointer has passed the synchronizer, two sink
# cycles after the row was written.
set fifo_rows [get_cells {u_egress_fifo.g_row*.row_q*}]
set_max_delay $shift_period -ignore_clock_latency -from $fifo_rows -to [get_clocks clk_sink]
set_false_path -hold -from $fifo_rows -to [get_clocks clk_sink]

# Initial credit count
# CREDIT_INIT crosses by a toggle handshake: request and acknowledge each cross as a level into a
# two-stage synchronizer, and the offered value is held from the request's toggle until the
# acknowledge returns. The sink side takes it one sink cycle after the synchronized request
# changes, at least two sink cycles after the value settled.
set credit_sync [get_pins {u_credit_link.u_req_sync.meta*/D u_credit_offer.u_ack_sync.meta*/D}]
set_max_delay $shift_period -ignore_clock_latency -to $credit_sync
set_false_path -hold -to $credit_sync
set credit_offer [get_cells {u_credit_offer.init_offer*}]
set_max_delay $shift_period -ignore_clock_latency -from $credit_offer -to [get_clocks clk_sink]
set_false_path -hold -from $credit_offer -to [get_clocks clk_sink]

# Ring request and acknowledge
# The four-phase handshake crosses as two levels, each into a two-stage synchronizer; the second bit
# of the acknowledge synchronizer carries the main reset level.
set handshake_sync [get_pins {u_ring_access.u_req_sync.meta*/D u_ring_node.u_main_sync.meta*/D}]
set_max_delay $shift_period -ignore_clock_latency -to $handshake_sync
set_false_path -hold -to $handshake_sync

# Ring request fields
# The ring node holds the request fields while the request is up, and the main side takes them only
# after the synchronized request is seen.
set request_fields [get_cells {u_ring_node.access_*}]
set_max_delay $shift_period -ignore_clock_latency -from $request_fields -to [get_clocks clk_main]
set_false_path -hold -from $request_fields -to [get_clocks clk_main]

# Ring answer fields
# The main side holds the read data and error flag while the acknowledge is up, and the ring node
# takes them only after the synchronized acknowledge is seen.
set answer_fields [get_cells {u_ring_access.ring_rdata* u_ring_access.ring_error*}]
set_max_delay $shift_period -ignore_clock_latency -from $answer_fields -to [get_clocks clk_ring]
set_false_path -hold -from $answer_fields -to [get_clocks clk_ring]

# Reset levels
# Each side of the egress FIFO sees the other side's synchronized reset through a two-stage synchronizer.
set reset_levels [get_pins {u_egress_fifo.u_sink_reset_sync.meta*/D u_egress_fifo.u_main_reset_sync.meta*/D}]
set_max_delay $shift_period -ignore_clock_latency -to $reset_levels
set_false_path -hold -to $reset_levels
