# signal layers
# M7 keeps its reserved tracks through the floorplan's obstructions, and M8 and M9 carry only the
# supply mesh.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# global route
# The platform's layer settings are read again before routing. Without them the clock nets of
# the frozen netlist were routed like signals, most of their guides on M2 and M3, while the tree
# was balanced for the clock layers, M4 and up.
export PRE_GLOBAL_ROUTE_TCL = $(FASTROUTE_TCL)

# Repair after global routing runs in the hook, hold by buffer chains at the pins.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/scripts/global_routed.tcl

# final report
# The platform gives M8 and M9 no resistance, which stops the supply drop analysis of the final
# report, so they get the extraction rules' values first.
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/scripts/final_setup.tcl
