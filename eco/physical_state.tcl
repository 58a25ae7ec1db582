# State and parasitics of a database

source [file dirname [info script]]/physical_common.tcl
read_eco_database $::env(ECO_STEP_ODB)

# Note the instances and nets
write_state $::env(ECO_STEP_STATE)
eco_step "state of [file tail $::env(ECO_STEP_ODB)] written"

# Run the router's check
# The release's own markers, read back, are the reference against which the
# route step finds the markers that it made.
if {[info exists ::env(ECO_STEP_CHECK)] && $::env(ECO_STEP_CHECK) ne ""} {
  source [file dirname [info script]]/physical_held.tcl
  release_router_halo $::env(ECO_TOP_LAYER)
  drt::check_drc -output_file $::env(ECO_STEP_CHECK)
  restore_router_halo
  eco_step "router check written to [file tail $::env(ECO_STEP_CHECK)]"
}

# Extract with the flow's rules
# Extraction runs in a session of its own, because it drops the patches of
# the routed wires and rewrites their paths in memory, and a router in the
# same session then breaks the nets that it should keep.
if {[info exists ::env(ECO_STEP_SPEF)] && $::env(ECO_STEP_SPEF) ne ""} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(ECO_STEP_SPEF)
  eco_step "parasitics written to [file tail $::env(ECO_STEP_SPEF)]"
}
