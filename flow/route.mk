# signal layers
# M7 keeps its reserved tracks through the floorplan's obstructions, and M8 and M9 carry only the
# supply mesh.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# global route
# The clock layers (M4 to M7, set at the floorplan) apply only to clock nets that reach no
# register clock pin. A net into flip-flops, clock gates or memories is a leaf for the router and
# takes the signal layers, and it is estimated with signal resistance as well.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/route_layers.tcl

# Repair after global routing runs in the hook, hold by buffer chains at the pins.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/scripts/global_routed.tcl

# Hold margins at global routing, from the loss between global-route estimates and extraction
# in the third pass (run 12). Memory read data lost up to 19.5 ps at SS. Registers behind a clock
# gate that take data from another branch lost up to 16 ps at 1% of 14,656 endpoints, and 14 ps
# leaves three endpoints of that pass within a picosecond of zero for the repair after routing.
# A blanket 20 ps margin cost 6,360 more buffers and 54 ps of setup (run 48).
export GRT_HOLD_MARGIN_MEMORY = 22
export GRT_HOLD_MARGIN_GATED  = 14

# final report
# The platform gives M8 and M9 no resistance, which stops the supply drop analysis of the final
# report, so they get the extraction rules' values first.
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/scripts/final_setup.tcl
