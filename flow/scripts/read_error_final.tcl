source $::env(SCRIPTS_DIR)/load.tcl
load_design 8_3_route.odb 7_start.sdc
source $::env(KIT_SET_RC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
source $::env(FLOW_DIR)/scripts/vt_swap.tcl
set ::vt_spef $::env(RESULTS_DIR)/8_3_route.spef
vt_annotate
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# the updated kit's banned masters stay dont_use for the swaps
set banned {}
set file [open $::env(KIT_BANNED)]
foreach name [split [read $file] \n] {
  if {[string trim $name] ne ""} {
    lappend banned [string trim $name]
  }
}
close $file
set_dont_use $::env(DONT_USE_CELLS)
set_dont_use $banned

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
vt_report_slack "After the patch's routing, scaled parasitics"
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} \
  -digits 1 > $::env(REPORTS_DIR)/8_4_before.setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} \
  -digits 1 > $::env(REPORTS_DIR)/8_4_before.hold.rpt
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/8_4_before.slew.rpt

# repair by Vt swaps on the same footprint, as in the kit-update ECO (flow/kit.mk's settings)
set slew_hold [vt_swap_slew_hold $::env(KIT_ECO_SWAP_ROUNDS) $::env(KIT_ECO_HOLD_MARGIN) \
  $::env(REPORTS_DIR)/8_4_swap]
set setup [vt_swap_setup $::env(KIT_ECO_SETUP_TARGET) $::env(KIT_ECO_SETUP_ROUNDS) 2 $::env(KIT_ECO_HOLD_GUARD)]
set slew_hold_after [vt_swap_slew_hold $::env(KIT_ECO_SWAP_ROUNDS) $::env(KIT_ECO_HOLD_MARGIN) \
  $::env(REPORTS_DIR)/8_4_swap_after]
set hold_data [vt_swap_hold_data $::env(KIT_ECO_HOLD_MARGIN) $::env(KIT_ECO_SWAP_ROUNDS) 2 \
  $::env(KIT_ECO_HOLD_SETUP_GUARD)]
vt_report_slack "After the Vt swaps, scaled parasitics"

# fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# figures against the kit-updated database
set start [dict create]
set file [open $::env(RESULTS_DIR)/7_start.cells]
foreach line [split [read $file] \n] {
  if {[llength $line] == 4} {
    dict set start [lindex $line 0] [lrange $line 1 3]
  }
}
close $file
proc is_fill {master} {
  expr {[lsearch -exact $::env(FILL_CELLS) $master] >= 0}
}
set added 0
set resized 0
set moved 0
set fill_now 0
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[is_fill $master]} {
    incr fill_now
    continue
  }
  if {![dict exists $start $name]} {
    incr added
  } else {
    incr kept
    lassign [dict get $start $name] start_master x y
    if {$start_master ne $master} {
      incr resized
    }
    if {[list $x $y] ne [$inst getLocation]} {
      incr moved
    }
  }
}
set fill_start 0
dict for {name item} $start {
  if {[is_fill [lindex $item 0]]} {
    incr fill_start
  }
}
set removed [expr {[dict size $start] - $fill_start - $kept}]
set banned_left 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $banned [[$inst getMaster] getName]] >= 0} {
    incr banned_left
  }
}
utl::info FLW 1152 "ECO figures: cells added $added; cells removed $removed; cells resized $resized ($slew_hold + $slew_hold_after faster for slew and hold, $setup faster for setup, $hold_data slower for hold); existing cells moved $moved; fill cells $fill_start taken out and $fill_now placed; banned instances $banned_left."

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} \
  -digits 1 > $::env(REPORTS_DIR)/8_4_after.setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} \
  -digits 1 > $::env(REPORTS_DIR)/8_4_after.hold.rpt
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/8_4_after.slew.rpt
if {$banned_left > 0} {
  utl::error FLW 1153 "$banned_left banned instances are left."
}

orfs_write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog -remove_cells [find_physical_only_masters] $::env(RESULTS_DIR)/6_final.v
