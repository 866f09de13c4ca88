source $::env(FLOW_DIR)/constraints/func.sdc

# Scan enable is left free in the flow, so that the shift paths between scan flip-flops are
# timed and get hold repair in the same run as the functional ones.
unset_case_analysis [get_ports scan_en]

# Scan enable settles long before a capture edge in test, so it only gets a bound.
set_input_delay {*}$core_outside 0 [get_ports scan_en]
set_max_delay 1142 -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]
