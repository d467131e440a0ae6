# Final report settings

# Give M8 and M9, which carry the grid, the resistance of the extraction
# rules. The platform leaves them at none, which stops the drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
