# clock wires
# The platform estimates clock wires at the M2 to M7 average. The tree is routed on M5 and up,
# so it is estimated with M5's resistance.
set_wire_rc -clock -layer M5

# global connections for the tree's buffers
global_connect
