# Final database

# Give the M8 and M9 straps the resistance of the extraction rules, which the platform leaves at 0
# and which the drop analysis of the final report cannot run without
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
