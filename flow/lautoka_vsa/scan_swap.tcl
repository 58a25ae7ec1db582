# Top scan flip-flop swap on the synthesized database

# Swap before any constraints are read
# The timer drops an exception's registers when their instances are replaced,
# and the floorplan would then write exceptions with an empty -from or -to.
# The constraints written at synthesis name the registers, which keep their
# names, so the next stage binds them to the scan flip-flops.
read_db $::env(RESULTS_DIR)/1_synth.odb
source $::env(PROJECT_ROOT)/flow/vsa_slice/scan_swap.tcl
write_db $::env(RESULTS_DIR)/1_synth.odb
