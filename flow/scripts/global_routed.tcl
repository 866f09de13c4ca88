# repair with global-route parasitics
# The flow's own repair at this step was switched off: its hold loop kept adding a buffer an
# iteration without moving the slack once only a few endpoints were left. The same repairs run
# here with a bound on the hold loop, and what it leaves is mended at the pins.
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

repair_timing_helper -setup
repair_timing_helper -hold -max_iterations 800

# hold left over
# Each endpoint still short of the margin gets a chain of buffers in front of its pin, as many
# as the fast corner needs at about 10 ps each, where its setup slack can pay for them.
set hold_margin $::env(HOLD_SLACK_MARGIN)
set mended 0
foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 10000 -endpoint_path_count 1 \
    -slack_max [expr {$hold_margin - 0.001}]] {
  set pin [get_property $path endpoint]
  set name [get_full_name $pin]
  set missing [expr {$hold_margin - [get_property $path slack]}]
  set count [expr {int(ceil($missing / 10.0))}]
  if {[string first / $name] < 0} {
    utl::warn FLW 970 "Hold at port $name short by [format %.1f $missing] ps is left."
    continue
  }
  set setup_slack [get_property $pin slack_max]
  if {$setup_slack < 25.0 * $count + 20.0} {
    utl::warn FLW 970 "Hold at $name short by [format %.1f $missing] ps is left, setup slack [format %.1f $setup_slack] ps."
    continue
  }
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -buffer_name "hold_pin_${mended}_$index" \
      -net_name "hold_pin_net_${mended}_$index"
  }
  incr mended
}
utl::info FLW 971 "Mended hold at $mended pins with buffer chains."
global_route -start_incremental
detailed_placement
global_route -end_incremental

# stage summary with the flow constraints and global-route parasitics
# The session's constraints are written out with the database after this hook, so they are not
# replaced by the functional ones here.
estimate_parasitics -global_routing
set ::report_file $::env(REPORTS_DIR)/5_1_grt_flow.rpt
set ::report_title "flow constraints (scan enable free), global-route parasitics, propagated clocks; worst slack over the slow and fast corners"
set ::clock_tree_built 1
source $::env(FLOW_DIR)/scripts/timing_report.tcl
