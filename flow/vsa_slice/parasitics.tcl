# Slice parasitics

# Platform layer and via resistance
source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate clock wires on M5
# The platform's clock estimate of 51 ohm/um is far above the 19 ohm/um of
# M5, where the tree is routed, and would make the tree builder buffer early.
set_wire_rc -clock -layer M5
