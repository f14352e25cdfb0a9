# Global route setup

# Keep a share of each layer for pin access and vias
# The first routed run left M2 at 53% and M3 at 48% of their tracks with no
# derate, yet its first detailed routing round ended with 423,187 violations,
# most of them on M2 to M4 near cell pins. A derate steers the global routes
# away from the tiles that the detailed router cannot finish.
set_global_routing_layer_adjustment M2-M3 0.15
set_global_routing_layer_adjustment M4-M7 0.10
set_routing_layers -signal M2-M7

# Repair hold with a margin for the routed clock tree
# The repair after global routing sees the tree's wires only as estimates. On
# the first routed run, hold at sign-off came out up to 66 ps below the flow's
# last figure, mostly through routing faults on the clock leaves. The margin
# covers the part that clean routing leaves, and the routed design's repair
# stage closes the rest with extracted parasitics.
set ::env(HOLD_SLACK_MARGIN) 20
