source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_DB)
set stage [file rootname [file tail $::env(REPORT_DB)]]
source $::env(PLATFORM_DIR)/setRC.tcl

# After the clock tree the clocks are propagated and the port delays follow the tree. The port
# delays take the registers' mean clock arrival when the constraints are read, so the parasitics
# come first, and once more after the constraints' output loads.
if {[regexp {^[4-6]_} $stage]} {
  set ::clock_tree_built 1
  set_wire_rc -clock -layer M5
}

# A routed database is extracted, and the one set of extraction rules serves both corners.
if {[regexp {^(5_2|5_3|5_route|6_)} $stage]} {
  set parasitics "extracted parasitics"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(REPORTS_DIR)/$stage.spef
  write_spef $spef
  proc load_parasitics {} {
    foreach corner {slow fast} {
      read_spef -corner $corner $::spef
    }
  }
} else {
  set parasitics "placement parasitics"
  proc load_parasitics {} {
    estimate_parasitics -placement
  }
}
load_parasitics
read_sdc $::env(FLOW_DIR)/constraints/func.sdc
load_parasitics

set ::report_file $::env(REPORTS_DIR)/${stage}_func.rpt
set ::report_title "functional mode, $parasitics, [expr {[info exists ::clock_tree_built] ? "propagated" : "ideal"}] clocks; worst slack over the slow and fast corners"
source $::env(FLOW_DIR)/scripts/timing_report.tcl
