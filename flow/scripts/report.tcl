source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_DB)

# After the clock tree the clocks are propagated and the port delays follow the tree.
if {[regexp {^[4-6]_} [file tail $::env(REPORT_DB)]]} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLOW_DIR)/constraints/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::clock_tree_built]} {
  set_wire_rc -clock -layer M5
}
estimate_parasitics -placement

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

set report $::env(REPORTS_DIR)/[file rootname [file tail $::env(REPORT_DB)]]_func.rpt
sta::redirect_file_begin $report
puts "functional mode, placement parasitics, [expr {[info exists ::clock_tree_built] ? "propagated" : "ideal"}] clocks; worst slack over the slow and fast corners"
puts [format "cells %d, SLVT %.1f%%" $cells [expr {100.0 * $slvt / max($cells, 1)}]]
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -scenes slow -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -scenes slow -path_delay max -path_group clk_core -group_path_count 3 -fields {fanout cap slew} -digits 1
report_checks -scenes slow -path_delay max -path_group clk_host -fields {fanout cap slew} -digits 1
report_checks -scenes fast -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end
sta::redirect_file_end
puts "report written to $report"
