# Clock tree setup

# Estimate clock wires on M5, where the tree is built
set_wire_rc -clock -layer M5
