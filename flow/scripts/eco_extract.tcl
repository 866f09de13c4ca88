# extraction of the routed database
# Extraction drops the router's patches from the database in memory, so it runs in a session of
# its own that writes only the parasitics and the reports; the repair reads them back.
# ECO_EXTRACT_STAGE names the database and the parasitics: 5_2_route before the port clock
# balance (eco_balance.tcl), 5_2_balance after it.
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(ECO_EXTRACT_STAGE)
load_design $stage.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$stage.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/$stage.spef
}

# state before the repair
report_worst_slack -max
report_worst_slack -min
report_tns
foreach corner {slow fast} {
  utl::info FLW 959 [format "%s corner: worst setup slack %.1f, worst hold slack %.1f." $corner \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]] \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]]
}
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/${stage}_eco_before.slew.rpt
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} \
  -digits 1 > $::env(REPORTS_DIR)/${stage}_eco_before.setup.rpt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} \
  -digits 1 > $::env(REPORTS_DIR)/${stage}_eco_before.hold.rpt
