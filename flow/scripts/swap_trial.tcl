source $::env(SCRIPTS_DIR)/load.tcl
# time of each step
# A Vt swap needs no new wire, so this session and the final stage's new GDS are the repair
# stage's whole cost of such a patch.
set start [clock milliseconds]
proc step {name since} {
  utl::info FLW 1020 [format "%s: %.1f s." $name [expr {([clock milliseconds] - $since) / 1000.0}]]
  return [clock milliseconds]
}
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
source $::env(FLOW_DIR)/scripts/vt_swap.tcl
set ::vt_spef $::env(RESULTS_DIR)/5_2_route.spef
vt_annotate
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
vt_report_slack "Before the trial"
set mark [step "Load, annotation and first timing" $start]

# RVT logic cells to LVT on their footprint, in the order of their names
set wanted $::env(SWAP_TRIAL_CELLS)
set names {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" && ![$master isBlock] && [string match *_ASAP7_75t_R [$master getName]]
      && ![string match *DFF* [$master getName]] && [lsearch -exact $::env(FILL_CELLS) [$master getName]] < 0
      && ![string match TAP* [$master getName]] && ![string match DECAP* [$master getName]]} {
    lappend names [$inst getName]
  }
}
set swapped 0
foreach name [lsort $names] {
  if {$swapped >= $wanted} {
    break
  }
  set inst [$block findInst $name]
  set master [vt_step $inst 1]
  if {$master ne ""} {
    $inst swapMaster $master
    incr swapped
  }
}
if {$swapped < $wanted} {
  utl::error FLW 1021 "Only $swapped of $wanted cells could be swapped."
}
set mark [step "$swapped cells swapped" $mark]
vt_annotate
set mark [step "Nets annotated again" $mark]
vt_report_slack "After $swapped swaps"
set mark [step "Timing again" $mark]
# trial file, the flow's results unchanged
orfs_write_db $::env(RESULTS_DIR)/8_swap_trial.odb
set mark [step "Trial database written" $mark]
step "Trial in all" $start
