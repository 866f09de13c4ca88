source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc

set out [open $::env(CLOCK_GUIDES_LIST) w]
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] != "CLOCK"} {
    continue
  }
  # leaf: a net to a register clock pin (flip-flop, clock gate or memory), on the signal layers
  set leaf 0
  foreach iterm [$net getITerms] {
    set pin [sta::find_pin [$iterm getName]]
    if {$pin != "NULL" && [get_property $pin is_register_clock]} {
      set leaf 1
      break
    }
  }
  puts $out "[$net getName] [expr {$leaf ? "leaf" : "trunk"}] [llength [$net getITerms]]"
}
close $out
