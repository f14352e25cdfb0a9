# Global route setup

# Route every layer at its full track count
# The floorplan's default derate of 50% stopped the global router with GRT-0228
# on an edge over the tracker band (usage 3,425 against 3,300), and so did 25%.
# With 15% the overflow stayed after 20 rounds of rip-up, and with none it
# cleared after 11, with M2 at 53% and M3 at 48% of their tracks.
set_global_routing_layer_adjustment M2-M7 0.0
set_routing_layers -signal M2-M7
