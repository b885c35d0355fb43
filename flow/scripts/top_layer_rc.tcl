# Resistance of the power-only layers

# Give M8 and M9 the extraction rules' sheet resistance
# The platform leaves both at zero, which stops the grid's drop analysis in the final report.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
