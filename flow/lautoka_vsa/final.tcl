# Final report settings

# Give the supply layers above M7 a resistance
# The platform leaves M8 and M9 without one, which stops the drop analysis of the final report.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
