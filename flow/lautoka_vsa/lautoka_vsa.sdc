# Lautoka-VSA flow constraints

# Functional constraints
source $::env(TOP_FLOW_DIR)/lautoka_vsa_func.sdc

# Free the test ports
# The flow repairs both modes at once. With scan_en and test_mode free, the clock passes every
# clock gate, so the shift paths behind the gates get hold repair too.
unset_case_analysis [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$main_outside -max [expr {0.3 * $main_period}] [get_ports {scan_en test_mode}]
set_input_delay {*}$main_outside -min 0 [get_ports {scan_en test_mode}]

# Test mode
# test_mode holds one value in each mode and changes only between them, so no path from it is timed.
set_false_path -from [get_ports test_mode]

# Scan enable
# scan_en changes only at the tester's shift pace of 10 ns, which gives its paths ten main clock
# cycles; in the sink and ring domains the shift constraints time it.
set_multicycle_path -setup 10 -from [get_ports scan_en]
set_multicycle_path -hold 9 -from [get_ports scan_en]
set_false_path -from [get_ports scan_en] -to [get_clocks {clk_sink clk_ring}]

# Scan inputs
# Each chain keeps the shift budget of 3 ns in 10 ns as the same share of its own clock's period.
set main_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set_input_delay {*}$main_outside -max [expr {0.3 * $main_period}] $main_chains
set_input_delay {*}$main_outside -min 0 $main_chains
set_input_delay {*}$sink_outside -max 1200 [get_ports {scan_in[10]}]
set_input_delay {*}$sink_outside -min 0 [get_ports {scan_in[10]}]
set_input_delay {*}$ring_outside -max 6000 [get_ports {scan_in[11]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[11]}]
