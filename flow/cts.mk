export PRE_CTS_TCL            = $(FLOW_DIR)/scripts/clock_setup.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/scripts/clock.tcl
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx4_ASAP7_75t_R
export HOLD_SLACK_MARGIN      = 10
