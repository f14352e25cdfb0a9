# Global route setup

# Keep signals on M2 to M7 and the clock on M4 to M6
# The tree is estimated on M5; M4 and M6 carry its horizontal runs.
set_routing_layers -signal M2-M7 -clock M4-M6
