# Slice timing view for one corner

set corner $::env(VIEW_CORNER)
set results $::env(RESULTS_DIR)
set views $::env(VIEW_DIR)

# Load one corner only
# With both corners loaded the fast view takes the slow clock to output.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}
read_db $results/6_final.odb
read_spef $results/6_final.spef

# Read the constraints on the routed tree
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
read_sdc $views/vsa_slice_views.sdc
set_propagated_clock [all_clocks]

# Write the timing model
# The model must not carry the clock's source latency.
set_clock_latency -source 0 [all_clocks]
puts "Views: writing the $corner timing model"
write_timing_model -scene $corner $views/vsa_slice_$corner.lib

# Record the worst clock to output for the view check
set worst 0.0
set worst_port ""
foreach path_end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 50 -endpoint_path_count 1] {
  set arrival [sta::time_sta_ui [[$path_end path] arrival]]
  if {$arrival > $worst} {
    set worst $arrival
    set worst_port [get_full_name [$path_end pin]]
  }
}
set handle [open $views/vsa_slice_$corner.clock_to_output w]
puts $handle [format "%.2f %s" $worst $worst_port]
close $handle
puts [format "Views: %s clock to output %.1f ps at %s" $corner $worst $worst_port]

# Write the abstract once
if {$corner eq "slow"} {
  puts "Views: writing the LEF abstract"
  write_abstract_lef -bloat_occupied_layers $views/vsa_slice.lef
}
