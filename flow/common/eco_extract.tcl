# Parasitics of the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design ../$::env(ECO_SOURCE_VARIANT)/5_route.odb ../$::env(ECO_SOURCE_VARIANT)/5_route.sdc

# Extract with the flow's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_0_eco_before.spef
