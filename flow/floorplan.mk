export CORE_UTILIZATION_TARGET = 52
export CORE_ASPECT_TARGET      = 1.6
# The outline was fixed at RTL freeze from the frozen netlist with scan, 11,801 um2 of cells and
# 9,225 um2 of macros, at 52% and 1.6:1. The die adds the pin margins (261.360 x 163.350 um).
export CORE_OUTLINE_UM        ?= 254.448 159.030

export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/scripts/outline.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/macros.tcl
export IO_CONSTRAINTS      = $(FLOW_DIR)/scripts/pins.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export PDN_TCL             = $(FLOW_DIR)/scripts/power.tcl
export POST_PDN_TCL        = $(FLOW_DIR)/scripts/post_power.tcl
