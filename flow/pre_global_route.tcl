# Global route setup

# Keep a share of each layer for pin access and vias
# The first routed run left M2 at 53% and M3 at 48% of their tracks with no
# derate, yet its first detailed routing round ended with 423,187 violations,
# most of them on M2 to M4 near cell pins. A derate steers the global routes
# away from the tiles that the detailed router cannot finish.
set_global_routing_layer_adjustment M2-M3 0.15
set_global_routing_layer_adjustment M4-M7 0.10
set_routing_layers -signal M2-M7

source $::env(SFB_FLOW_DIR)/clock_rules.tcl
