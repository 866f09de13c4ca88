export CORE_UTILIZATION_TARGET = 52
export CORE_ASPECT_TARGET      = 1.6
export CORE_OUTLINE_UM        ?=

export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/scripts/outline.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/macros.tcl
export IO_CONSTRAINTS      = $(FLOW_DIR)/scripts/pins.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export PDN_TCL             = $(FLOW_DIR)/scripts/power.tcl
export POST_PDN_TCL        = $(FLOW_DIR)/scripts/post_power.tcl
