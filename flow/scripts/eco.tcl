# Repair on the routed database
# Timing, slew and hold are repaired against the extracted wires of detailed routing, after the
# port clock balance (eco_balance.tcl, eco_extract.tcl). Only the cells that the repair adds,
# resizes or moves are placed again, and only their nets are routed again, in sessions of their
# own (eco_patch.tcl).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_balance.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_balance.spef
}
# The port budgets count from the registers' mean clock arrival, so the constraints are read
# again on the extracted tree, as sign-off reads them; the global-route stage's SDC holds the
# arrivals of the global-route estimate, which left four input-port hold misses of up to
# 6.1 ps unseen here on the fifth pass (run 66).
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

proc write_filled {} {
  orfs_write_db $::env(RESULTS_DIR)/5_2_eco.odb
  filler_placement $::env(FILL_CELLS)
  check_placement
  orfs_write_db $::env(RESULTS_DIR)/5_3_fillcell.odb
}

# Vt swaps (vt_swap.tcl)
# Drivers of register clock pins over ECO_CLOCK_SLEW ps at SS, slew drivers and the clock leaves
# of endpoints short of hold go to a faster Vt. Then the
# endpoints under ECO_SETUP_TARGET ps of setup at SS get faster cells on their worst paths, for
# the margin that the kit update takes, and slew and hold are checked again. Endpoints still
# short of hold get data cells of a slower Vt where setup has room.
source $::env(FLOW_DIR)/scripts/vt_swap.tcl
set ::vt_spef $::env(RESULTS_DIR)/5_2_balance.spef
set swaps [vt_swap_clock_slew $::env(ECO_CLOCK_SLEW) $::env(ECO_SWAP_ROUNDS)]
incr swaps [vt_swap_slew_hold $::env(ECO_SWAP_ROUNDS) $::env(ECO_SWAP_HOLD_MARGIN) $::env(REPORTS_DIR)/5_2_eco_swap]
set setup_swaps [vt_swap_setup $::env(ECO_SETUP_TARGET) $::env(ECO_SETUP_ROUNDS) 2 $::env(ECO_SETUP_HOLD_GUARD)]
incr swaps [vt_swap_slew_hold $::env(ECO_SWAP_ROUNDS) $::env(ECO_SWAP_HOLD_MARGIN) $::env(REPORTS_DIR)/5_2_eco_swap_after]
set hold_swaps [vt_swap_hold_data $::env(ECO_HOLD_DATA_MARGIN) $::env(ECO_SWAP_ROUNDS) 2 $::env(ECO_HOLD_SETUP_GUARD)]
utl::info FLW 969 "$swaps cells swapped to a faster Vt for slew and hold, $setup_swaps for setup, $hold_swaps data cells to a slower Vt for hold."
vt_report_slack "After the Vt swaps"
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/5_2_eco_swapped.slew.rpt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} \
  -digits 1 > $::env(REPORTS_DIR)/5_2_eco_swapped.hold.rpt

if {!$::env(ECO_REPAIR)} {
  utl::warn FLW 964 "Repair after routing is off (ECO_REPAIR = 0); the routed database is filled after the Vt swaps."
  write_filled
}

if {$::env(ECO_REPAIR)} {
  source $::env(FLOW_DIR)/scripts/eco_patch.tcl
  set before [eco_masters]
  vt_report_slack "Before the repair"

  # repair
  # The extracted wires give sign-off's slack within a picosecond, so the margins here are small:
  # each hold buffer and each resized cell costs a rerouted net. The clock leaf buffers are left
  # where the clock stage put them (clock_leaves.tcl), since each one moved here reroutes its
  # parent clock net, and on the third pass those nets made the largest routing windows.
  set_dont_use $::env(DONT_USE_CELLS)
  global_route -start_incremental
  repair_design_helper
  repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
  repair_timing -hold -hold_margin 3 -verbose

  set changed [eco_place_changed $before]
  set nets [eco_changed_nets $changed]
  vt_report_slack "After the repair, with estimates for the changed nets"
  utl::info FLW 961 "Routing [dict size $nets] nets again."
  if {[eco_route_windows $nets 5_2_eco] > 0 || ![design_is_routed]} {
    utl::warn FLW 962 "Nets are left open or in violation after the repair's detailed routing; the database is written all the same."
  }
  write_filled
}
