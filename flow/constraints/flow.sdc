source $::env(FLOW_DIR)/constraints/func.sdc

# Scan enable is left free in the flow, so that the shift paths between scan flip-flops are
# timed and get hold repair in the same run as the functional ones.
unset_case_analysis [get_ports scan_en]

# Scan enable changes only between shift and capture, at the 100 MHz test clock, so it is
# bounded by what the shift mode leaves it: 10 ns less the 3 ns outside the block. It is
# referred to the core clock without a register's arrival, so the tree's latency does not
# count against it.
set_input_delay -clock clk_core 0 [get_ports scan_en]
set_max_delay 7000 -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]
