# After global placement

# Stitch the scan chains
source $::env(TOP_FLOW_DIR)/scan_stitch.tcl

# Move the port buffers to their pins
source $::env(TOP_FLOW_DIR)/port_buffers.tcl
