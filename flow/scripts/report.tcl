source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_DB)
read_sdc $::env(FLOW_DIR)/constraints/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set slow [sta::find_corner slow]
set fast [sta::find_corner fast]
set report $::env(REPORTS_DIR)/[file rootname [file tail $::env(REPORT_DB)]]_func.rpt
set stream [open $report w]
puts $stream "functional mode, placement parasitics"
puts $stream [format "setup: worst %.1f ps, total %.1f ps at slow" \
  [sta::worst_slack_corner $slow max] [sta::total_negative_slack_corner_cmd $slow max]]
puts $stream [format "hold: worst %.1f ps at fast, %.1f ps at slow" \
  [sta::worst_slack_corner $fast min] [sta::worst_slack_corner $slow min]]
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match *_ASAP7_75t_* $name] && ![string match TAPCELL* $name]} {
    incr cells
    if {[string match *_SL $name]} {
      incr slvt
    }
  }
}
puts $stream [format "cells: %d, SLVT %.1f%%" $cells [expr {100.0 * $slvt / max($cells, 1)}]]
close $stream
report_design_area >> $report
report_checks -corner slow -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $report
report_checks -corner slow -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $report
report_checks -corner fast -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end >> $report
puts "report written to $report"
