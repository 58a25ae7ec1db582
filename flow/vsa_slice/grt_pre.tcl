# Global route layer use

# Leave more of M2 and M3 to pin access
# Detailed route spent most of its repair passes on end-of-line and short
# markers at cell pins on M2 and M3, so global route plans fewer wires there.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M6 0.25
