# Global route resources

# Hold back more of M2 and M3, where pin access crowds, than of the layers above. M4 and M6, the
# horizontal layers that every west to east net takes, keep all their tracks: M6 is the only one free
# over the macro columns, and with 5% of M4 held back the channel under the pass-2 macros overflowed
# by one track (run r16). The placer never sees these values, because they are set here and not at
# the floorplan.
set_global_routing_layer_adjustment M2 0.15
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4 0.0
set_global_routing_layer_adjustment M5 0.05
set_global_routing_layer_adjustment M6 0.0
set_global_routing_layer_adjustment M7 0.05

# Keep clocks off M2 and M3, and every signal below M8
set_routing_layers -signal M2-M7 -clock M4-M7
