# clock wires
# The platform estimates clock wires at the M2 to M7 average. The tree is routed on M4 and up,
# so it is estimated with M5's resistance, which M4's nearly equals.
set_wire_rc -clock -layer M5

# memory clock pins
# The tree builder puts macros on an early tree of their own and pulls the registers' tree late
# to match it. The memories' clock pins leave the net here and join the register tree once it is
# built, so the memories are clocked with the registers that feed and read them.
set ::memory_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    utl::error FLW 950 "Memory [$inst getName] has no clock."
  }
  lappend ::memory_clock_pins [list [$inst getName] [$net getName]]
  $pin disconnect
}
utl::info FLW 951 "Took [llength $::memory_clock_pins] memory clock pins off the clock nets for the tree."

source $::env(FLOW_DIR)/scripts/clock_gates.tcl

# global connections for the tree's buffers
global_connect
