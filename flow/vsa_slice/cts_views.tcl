# Slice timing view from the clock tree database

set corner $::env(VIEW_CORNER)
set results $::env(RESULTS_DIR)
set views $::env(VIEW_DIR)

# Load one corner only
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}
read_db $results/4_cts.odb

# Estimate wires from placement, on the built tree
# These views give the top the partition's clock pin load and insertion delay
# before the partition is routed.
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
read_sdc $views/vsa_slice_views.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Write the timing model without the clock's source latency
set_clock_latency -source 0 [all_clocks]
puts "Tree views: writing the $corner timing model from the clock tree database"
write_timing_model -scene $corner $views/vsa_slice_$corner.lib
if {$corner eq "slow"} {
  puts "Tree views: writing the LEF abstract"
  write_abstract_lef -bloat_occupied_layers $views/vsa_slice.lef
}
