set block [ord::get_db_block]
set cells 0
set slvt 0
set hold_buffers 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match *_ASAP7_75t_* $name] && ![regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    incr cells
    if {[string match *_SL $name]} {
      incr slvt
    }
    if {[string match hold* [$inst getName]]} {
      incr hold_buffers
    }
  }
}

# clock arrival at the slow corner by kind of sink
proc arrival_summary {} {
  set kinds [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set kind memories
      set pin clk
    } elseif {[string match ICG* [$master getName]]} {
      set kind "clock gates"
      set pin CLK
    } elseif {[string match SDFH* [$master getName]]} {
      set kind registers
      set pin CLK
    } else {
      continue
    }
    set arrival [get_property [get_pins "[$inst getName]/$pin"] arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF"} {
      dict lappend kinds $kind $arrival
    }
  }
  dict for {kind arrivals} $kinds {
    set arrivals [lsort -real $arrivals]
    set count [llength $arrivals]
    puts [format "clock arrival, %s: %d, min %.1f, 10%% %.1f, median %.1f, 90%% %.1f, max %.1f ps" $kind $count \
      [lindex $arrivals 0] [lindex $arrivals [expr {$count / 10}]] [lindex $arrivals [expr {$count / 2}]] \
      [lindex $arrivals [expr {$count * 9 / 10}]] [lindex $arrivals end]]
  }
}

# summary report
# The caller has read the constraints and parasitics, and names the report and its title.
sta::redirect_file_begin $::report_file
puts $::report_title
puts [format "cells %d, SLVT %.1f%%, hold buffers %d" $cells [expr {100.0 * $slvt / max($cells, 1)}] $hold_buffers]
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
if {[info exists ::clock_tree_built]} {
  arrival_summary
}
report_checks -scenes slow -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -scenes slow -path_delay max -path_group clk_core -group_path_count 3 -fields {fanout cap slew} -digits 1
report_checks -scenes slow -path_delay max -path_group clk_host -fields {fanout cap slew} -digits 1
report_checks -scenes fast -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -scenes fast -path_delay min -group_path_count 3 -fields {fanout cap slew} -digits 1
report_checks -scenes slow -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end
sta::redirect_file_end
puts "report written to $::report_file"
