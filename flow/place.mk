export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl
export PLACE_DENSITY   = 0.62
export TNS_END_PERCENT = 100

export POST_GLOBAL_PLACE_TCL              = $(FLOW_DIR)/scripts/connect.tcl
export POST_RESIZE_TCL                    = $(FLOW_DIR)/scripts/connect.tcl
export POST_DETAIL_PLACE_TCL              = $(FLOW_DIR)/scripts/connect.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL  = $(FLOW_DIR)/scripts/connect.tcl

# The flow's own report follows placement; the stock metrics cost half a minute a stage.
export SKIP_REPORT_METRICS = 1
