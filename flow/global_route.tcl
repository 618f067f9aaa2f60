# Global route resources

# Hold back more of M2 and M3, where pin access crowds, than of the layers above. M6 is the only
# horizontal layer free over the macro columns, which every west to east net must cross, so it keeps
# nearly all its tracks. The placer never sees these values, because they are set here and not at
# the floorplan.
set_global_routing_layer_adjustment M2 0.15
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4-M5 0.05
set_global_routing_layer_adjustment M6 0.0
set_global_routing_layer_adjustment M7 0.05

# Keep clocks off M2 and M3, and every signal below M8
set_routing_layers -signal M2-M7 -clock M4-M7
