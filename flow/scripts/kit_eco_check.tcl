# Check of the kit-update ECO's rerouted nets by the router's own checker, in a session of its
# own. kit_eco.tcl writes its database, starts this session and reads the report. Called a
# second time in one session, drt::check_drc reports the markers of its first call again
# (kit_eco.tcl names the runs), so every check reads the database afresh here.
read_db $::env(KIT_ECO_CHECK_DB)
drt::check_drc -box $::env(KIT_ECO_CHECK_BOX) -output_file $::env(KIT_ECO_CHECK_REPORT)
