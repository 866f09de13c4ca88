# supplies of the cells that placement and repair added
global_connect

# timing summary at the slow corner
set stage [file rootname [file tail $::env(RESULTS_DIR)/[lindex [glob -nocomplain -directory $::env(LOG_DIR) *.tmp.log] 0]]]
set report $::env(REPORTS_DIR)/[string map {.tmp ""} $stage]_timing.rpt
estimate_parasitics -placement
set stream [open $report w]
puts $stream [format "setup wns %.1f ps, tns %.1f ps (slow)" [sta::worst_slack_corner [sta::find_corner slow] max] [sta::total_negative_slack_corner_cmd [sta::find_corner slow] max]]
puts $stream [format "hold wns %.1f ps (fast)" [sta::worst_slack_corner [sta::find_corner fast] min]]
close $stream
report_checks -corner slow -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 >> $report
report_checks -corner fast -path_delay min -group_path_count 3 -digits 1 >> $report
report_design_area >> $report
