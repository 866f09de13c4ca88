source $::env(FLOW_DIR)/scripts/reserve_m7.tcl
source $::env(FLOW_DIR)/scripts/power_stacks.tcl
