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

# guides
# The global router did not serve here. Its incremental mode gives no guides to a net made in an
# earlier session (run 102: 186 of group 1's 618 nets had none and were left open), and both a
# global routing of the whole block (run 103) and an incremental one with those nets made again
# (run 104) were still in maze routing after 12 and 6 minutes, with every other net's guides as
# demand. A net to route therefore keeps the guides that it has, which need not reach a pin that
# the patch gave it, and is guided as well by its pins' box, widened by READ_ERROR_GUIDE_MARGIN
# gcells, on every routing layer.
set grid [$block getGCellGrid]
set pitch [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]
set widen [expr {$::env(READ_ERROR_GUIDE_MARGIN) * $pitch}]
set die [$block getDieArea]
set layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= [[[ord::get_db_tech] findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
      && [$layer getRoutingLevel] <= [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]} {
    lappend layers $layer
  }
}
set guided 0
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set boxes {}
  foreach iterm [$net getITerms] {
    lappend boxes [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend boxes [$bterm getBBox]
  }
  set first [lindex $boxes 0]
  lassign [list [$first xMin] [$first yMin] [$first xMax] [$first yMax]] x0 y0 x1 y1
  foreach box $boxes {
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  set x0 [expr {max([$die xMin], $x0 - $widen)}]
  set y0 [expr {max([$die yMin], $y0 - $widen)}]
  set x1 [expr {min([$die xMax], $x1 + $widen)}]
  set y1 [expr {min([$die yMax], $y1 + $widen)}]
  set rect [odb::Rect]
  $rect init $x0 $y0 $x1 $y1
  foreach layer $layers {
    odb::dbGuide_create $net $layer $layer $rect 0
  }
  incr guided
}
utl::info FLW 1148 "Guides: $guided nets guided by their pins' box as well."
write_db $::env(RESULTS_DIR)/8_3_global.odb

# detailed routing of the whole block
# Window sessions, which hold every other net as it is, did not converge on this patch: with the
# nets in the way routed as well and bands of the die a session, the first band's 1,697 nets
# ended the router's first iteration at 14,637 violations, mostly shorts and end-of-line keep-outs
# on M2 to M4 against held wires, and its second iteration had cut them to 14,209 at 30% after
# four minutes (run 106). The whole block is therefore routed in one session, where the router
# may rip up any net at a violation. Its memory follows the block: on 8 threads it held 21.5 GB
# when track assignment ended (run 98) and 40.3 GB when its second iteration began, after
# 104,735 violations in the first (run 107), far over the stage's budget of about 24 GB. make
# signoff therefore runs this stage alone, and the routing stays open (signoff/pending).
set_thread_count $::env(READ_ERROR_ROUTE_THREADS)
detailed_route -output_drc $::env(REPORTS_DIR)/8_3_route_drc.rpt -droute_end_iter $::env(READ_ERROR_ROUTE_ITERATIONS) \
  -verbose 1
if {[design_is_routed]} {
  utl::info FLW 1141 "Every net is routed."
} else {
  utl::warn FLW 1142 "Nets are left open; the database is written all the same."
}
write_db $::env(RESULTS_DIR)/8_3_route.odb
