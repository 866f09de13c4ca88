source $::env(SCRIPTS_DIR)/load.tcl
load_design 8_2_place.odb 7_start.sdc
set block [ord::get_db_block]

# nets to route: every signal net of a new cell, and the nets that lost a pin to the patch
set new_cells [dict create]
set file [open $::env(RESULTS_DIR)/8_2_place.cells]
foreach name [split [read $file] \n] {
  if {$name ne ""} {
    dict set new_cells $name 1
  }
}
close $file
set nets [dict create]
dict for {name -} $new_cells {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set nets [$net getName] $net
    }
  }
}
foreach list {8_1_netlist.nets 8_2_place.nets} {
  set file [open $::env(RESULTS_DIR)/$list]
  foreach name [split [read $file] \n] {
    if {$name ne "" && [set net [$block findNet $name]] ne "NULL"} {
      dict set nets $name $net
    }
  }
  close $file
}
set new_nets 0
dict for {name net} $nets {
  if {[$net getWire] eq "NULL"} {
    incr new_nets
  }
}
utl::info FLW 1140 "Routing [dict size $nets] nets: $new_nets without wires, the others with a pin added or taken away."

# global routing of those nets
# Global routing starts from the database's guides; each net loses its wire and is marked by a
# pin taken off and put back, so that the incremental router gives it new guides.
global_route -start_incremental
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set iterm [lindex [$net getITerms] 0]
  $iterm disconnect
  $iterm connect $net
}
global_route -end_incremental
write_db $::env(RESULTS_DIR)/8_3_global.odb

# detailed routing of the whole block, in which only those nets are open
# The detailed router holds the whole block's pin access and tracks whatever is open: run 98
# held 21.5 GB when its track assignment ended and, on 8 threads, reached 25.6 GB at a tenth of
# its first iteration. Window sessions of the patch's nets (eco_route.tcl), which hold every
# other net as it is, left most of a trial window's nets open against the blocked gcells
# around it after one iteration (run 99). The whole block is therefore routed on
# READ_ERROR_ROUTE_THREADS threads, which keeps the router's own tiles few, and the router may
# rip up other nets where the patch's nets meet them.
set_thread_count $::env(READ_ERROR_ROUTE_THREADS)
detailed_route -output_drc $::env(REPORTS_DIR)/8_3_route_drc.rpt -droute_end_iter $::env(READ_ERROR_ROUTE_ITERATIONS) \
  -verbose 1
if {[design_is_routed]} {
  utl::info FLW 1141 "Every net is routed."
} else {
  utl::warn FLW 1142 "Nets are left open; the database is written all the same."
}
write_db $::env(RESULTS_DIR)/8_3_route.odb
