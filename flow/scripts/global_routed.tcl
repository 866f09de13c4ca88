# repair with global-route parasitics
# The flow's own repair at this step is switched off: its hold loop kept adding a buffer an
# iteration without moving the slack once the endpoints that it can help were done (runs 05 and
# 07). Setup is repaired as there, and hold by buffer chains at the pins that miss the margin.
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
repair_timing_helper -setup

# The worst hold paths as they stand, with their clock paths, for the run record.
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 > $::env(REPORTS_DIR)/5_1_grt_hold_before.rpt

# hold at the pins
# Each endpoint short of its margin at either corner gets a chain of buffers in front of its pin,
# one for each 10 ps missing (a buffer's delay at FF; it gives about twice that at SS), where its
# setup slack can pay for them. A second round takes what the first left. The slow corner counts
# too: the memories' read data leaves them at the same time at every corner while the registers'
# clocks come later at SS.
# Two classes of endpoint lost more hold from global routing to extraction in the third pass
# than the rest (run 12): memory read data (median 12 ps, worst 19.5 ps at SS) and registers
# behind a clock gate that take data from another branch of the tree (1% of them over 16 ps).
# They get margins of their own, and every other endpoint keeps HOLD_SLACK_MARGIN.
proc clock_branch {pin} {
  global branch_of_net
  set net [get_nets -of_objects $pin]
  if {$net eq ""} {
    return ""
  }
  set name [get_full_name $net]
  if {[info exists branch_of_net($name)]} {
    return $branch_of_net($name)
  }
  set branch ""
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {$driver eq ""} {
    set branch $name
  } else {
    set cell [get_cells -of_objects $driver]
    if {[string match ICG* [get_property $cell ref_name]]} {
      set branch [get_full_name $cell]
    } else {
      set input [get_pins -of_objects $cell -filter "direction == input"]
      set branch [expr {[llength $input] == 1 ? [clock_branch $input] : [get_full_name $cell]}]
    }
  }
  set branch_of_net($name) $branch
  return $branch
}

proc from_memory {pin} {
  for {set level 0} {$level < 8} {incr level} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {$driver eq ""} {
      return 0
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[string match fakeram* $master]} {
      return 1
    }
    if {![string match BUF* $master]} {
      return 0
    }
    set pin [get_pins -of_objects $cell -filter "direction == input"]
  }
  return 0
}

proc hold_margin {endpoint startpoint} {
  if {[from_memory $endpoint]} {
    return $::env(GRT_HOLD_MARGIN_MEMORY)
  }
  set capture [get_pins -quiet -of_objects [get_cells -of_objects $endpoint] -filter "is_clock"]
  set launch [get_pins -quiet -of_objects [get_cells -of_objects $startpoint] -filter "is_clock"]
  if {$capture eq "" || $launch eq ""} {
    return $::env(HOLD_SLACK_MARGIN)
  }
  set capture_branch [clock_branch [lindex $capture 0]]
  if {[get_cells -quiet $capture_branch] ne "" && $capture_branch ne [clock_branch [lindex $launch 0]]} {
    return $::env(GRT_HOLD_MARGIN_GATED)
  }
  return $::env(HOLD_SLACK_MARGIN)
}

proc mend_hold {round} {
  set widest [tcl::mathfunc::max $::env(HOLD_SLACK_MARGIN) $::env(GRT_HOLD_MARGIN_MEMORY) $::env(GRT_HOLD_MARGIN_GATED)]

  # The endpoints are listed first, and their setup slack read, before any buffer goes in,
  # because the timer frees its path objects as the netlist changes.
  set paths {}
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max [expr {$widest - 0.001}]] {
    lappend paths [list [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]] \
      [get_property $path slack]]
  }
  set short {}
  set classes [dict create]
  foreach entry $paths {
    lassign $entry name start slack
    if {[string first / $name] < 0} {
      utl::warn FLW 970 "Hold at port $name short by [format %.1f [expr {$::env(HOLD_SLACK_MARGIN) - $slack}]] ps is left."
      continue
    }
    set margin $::env(HOLD_SLACK_MARGIN)
    if {[string first / $start] >= 0} {
      set margin [hold_margin [get_pins $name] [get_pins $start]]
    }
    if {$slack >= $margin} {
      continue
    }
    dict incr classes $margin
    lappend short [list $name [expr {$margin - $slack}] [get_property [get_pins $name] slack_max]]
  }
  dict for {margin count} $classes {
    utl::info FLW 972 "Hold round $round: $count pins short of a $margin ps margin."
  }

  # With global-route parasitics every inserted buffer would route its nets again at once, so
  # the buffers go in under placement parasitics and are routed together at the end.
  estimate_parasitics -placement
  global_route -start_incremental
  set mended 0
  set buffers 0
  foreach entry $short {
    lassign $entry name missing setup_slack
    set count [expr {int(ceil($missing / 10.0))}]
    if {$setup_slack < 25.0 * $count + 20.0} {
      utl::warn FLW 970 "Hold at $name short by [format %.1f $missing] ps is left, setup slack [format %.1f $setup_slack] ps."
      continue
    }
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $name] -buffer_name "hold_pin_${round}_${mended}_$index" \
        -net_name "hold_pin_net_${round}_${mended}_$index"
      incr buffers
    }
    incr mended
  }
  utl::info FLW 971 "Hold round $round: $buffers buffers in front of $mended pins."
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}
mend_hold 1
mend_hold 2

# The inserted buffers get their supplies here, since no later stage connects them before the
# final report.
global_connect

# stage summary with the flow constraints and global-route parasitics
# The session's constraints are written out with the database after this hook, so they are not
# replaced by the functional ones here.
set ::report_file $::env(REPORTS_DIR)/5_1_grt_flow.rpt
set ::report_title "flow constraints (scan enable free), global-route parasitics, propagated clocks; worst slack over the slow and fast corners"
set ::clock_tree_built 1
source $::env(FLOW_DIR)/scripts/timing_report.tcl
