# Called a second time in one session, drt::check_drc reports the markers of its first call
# again (eco_patch.tcl, eco_check_windows), so every check reads the database afresh here.
read_db $::env(ECO_CHECK_DB)
drt::check_drc -box $::env(ECO_CHECK_BOX) -output_file $::env(ECO_CHECK_REPORT)
