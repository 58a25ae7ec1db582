# Slice timing view from the placed database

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
read_db $results/3_place.odb

# Estimate wires from placement, with ideal clocks
# This view lets the top be synthesized and checked before the slice is routed.
source $::env(LAYER_PARASITICS_FILE)
read_sdc $views/vsa_slice_views.sdc
estimate_parasitics -placement

# Write the timing model and the abstract
puts "Early views: writing the $corner timing model from placement"
write_timing_model -scene $corner $views/vsa_slice_$corner.lib
if {$corner eq "slow"} {
  puts "Early views: writing the LEF abstract"
  write_abstract_lef -bloat_occupied_layers $views/vsa_slice.lef
}
