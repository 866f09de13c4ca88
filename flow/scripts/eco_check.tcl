# The router's own check of the rerouted nets' boxes (eco_patch.tcl, eco_check_windows)
# Called a second time in one session after the wires changed, drt::check_drc reports its
# first call's markers again, so every check reads the database afresh here. Each box of one
# check is checked in turn, to a report of its own, and the reports are joined into
# ECO_CHECK_REPORT; a box whose report is missing fails the check.
read_db $::env(ECO_CHECK_DB)
set joined [open $::env(ECO_CHECK_REPORT).part w]
set index 0
foreach box $::env(ECO_CHECK_BOX) {
  incr index
  set report $::env(ECO_CHECK_REPORT).$index
  file delete -force $report
  drt::check_drc -box $box -output_file $report
  if {![file exists $report]} {
    close $joined
    utl::error FLW 1013 "The check of box $index ($box) wrote no report."
  }
  set file [open $report]
  puts -nonewline $joined [read $file]
  close $file
  file delete $report
}
close $joined
file rename -force $::env(ECO_CHECK_REPORT).part $::env(ECO_CHECK_REPORT)
