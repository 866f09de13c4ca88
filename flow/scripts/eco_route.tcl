# Detailed routing of the repair's nets in a scratch session
# The detailed router loads every tile of the block in its first iterations and holds each
# tile until a quarter of the block is done, however few nets are open. This session
# therefore keeps only windows around the nets to route. The instances there stay, every other
# net's wires there are held as special wires, and the rest of the block is blocked on every
# routing layer. The repair's session (eco.tcl) copies the routed wires back.
read_db $::env(ECO_PATCH_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# nets to route
set routed [dict create]
set file [open $::env(ECO_NETS)]
foreach name [split [string trim [read $file]] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 982 "Net $name of the repair is not in the database."
  }
  dict set routed $name $net
}
close $file

# windows on the global routing grid
# Each window is the net's pins and guides with ECO_WINDOW_MARGIN gcells around them.
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set columns [llength $grid_x]
set rows [llength $grid_y]
set pitch_x [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set pitch_y [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]
set origin_x [lindex $grid_x 0]
set origin_y [lindex $grid_y 0]
set die [$block getDieArea]
set margin $::env(ECO_WINDOW_MARGIN)

proc column {x} {
  set index [expr {($x - $::origin_x) / $::pitch_x}]
  expr {min(max($index, 0), $::columns - 1)}
}

proc row {y} {
  set index [expr {($y - $::origin_y) / $::pitch_y}]
  expr {min(max($index, 0), $::rows - 1)}
}

proc in_window {x0 y0 x1 y1} {
  set i0 [expr {max(($x0 - $::origin_x) / $::pitch_x, 0)}]
  set i1 [expr {min(($x1 - $::origin_x) / $::pitch_x, $::columns - 1)}]
  set j0 [expr {max(($y0 - $::origin_y) / $::pitch_y, 0)}]
  set j1 [expr {min(($y1 - $::origin_y) / $::pitch_y, $::rows - 1)}]
  for {set i $i0} {$i <= $i1} {incr i} {
    for {set j $j0} {$j <= $j1} {incr j} {
      if {[info exists ::window($i,$j)]} {
        return 1
      }
    }
  }
  return 0
}

dict for {name net} $routed {
  set boxes {}
  foreach iterm [$net getITerms] {
    lappend boxes [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend boxes [$bterm getBBox]
  }
  foreach guide [$net getGuides] {
    lappend boxes [$guide getBox]
  }
  foreach box $boxes {
    set i0 [expr {max([column [$box xMin]] - $margin, 0)}]
    set i1 [expr {min([column [$box xMax]] + $margin, $columns - 1)}]
    set j0 [expr {max([row [$box yMin]] - $margin, 0)}]
    set j1 [expr {min([row [$box yMax]] + $margin, $rows - 1)}]
    for {set i $i0} {$i <= $i1} {incr i} {
      for {set j $j0} {$j <= $j1} {incr j} {
        set window($i,$j) 1
      }
    }
  }
}
utl::info FLW 983 "[dict size $routed] nets to route in windows of [array size window] gcells of [expr {$columns * $rows}]."

# other nets in the windows as special nets
# Each such net keeps its pins and takes its wires there as special wires, which the router
# keeps as they are. Held as obstructions instead, a group of 40 nets took 5.9 GB and left 146
# violations after the first iteration, against 3.4 GB and 76. The nets are chosen before the
# instances outside the windows are removed, because a net that only passes through a window
# has no pin left after that, and its wires there would not be held.
proc hold {layer x0 y0 x1 y1} {
  if {[in_window $x0 $y0 $x1 $y1]} {
    odb::dbSBox_create $::held_wire $layer $x0 $y0 $x1 $y1 NONE
    incr ::shapes
  }
}

proc hold_wire {wire} {
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia]} {
        hold [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set point [$path_shape cget -point]
      if {[in_window [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
        odb::dbSBox_create $::held_wire $via [$point x] [$point y] NONE
        incr ::shapes
      }
    }
  }
  $paths -delete
  $path -delete
  $path_shape -delete

  # The shape iterator leaves out the router's patches, and the decoder gives their corners
  # only through the wire's data, relative to the last point.
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT \
        $::odb::dbWireDecoder_VWIRE]} {
      set layer [$decoder getLayer]
    } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      lassign [$decoder getPoint] x y
    } elseif {$opcode in [list $::odb::dbWireDecoder_TECH_VIA $::odb::dbWireDecoder_VIA]} {
      set via [expr {$opcode == $::odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      set bottom [$via getBottomLayer]
      set layer [expr {[$layer getName] eq [$bottom getName] ? [$via getTopLayer] : $bottom}]
    } elseif {$opcode == $::odb::dbWireDecoder_RECT} {
      set index [$decoder getJunctionId]
      hold $layer [expr {$x + [$wire getData $index]}] [expr {$y + [$wire getData [expr {$index + 1}]]}] \
        [expr {$x + [$wire getData [expr {$index + 2}]]}] [expr {$y + [$wire getData [expr {$index + 3}]]}]
    }
  }
  $decoder -delete
}

# Wires can stray from their pins' box, so the box is widened by ECO_WIRE_REACH gcells.
proc net_box {net} {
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
  set reach_x [expr {$::env(ECO_WIRE_REACH) * $::pitch_x}]
  set reach_y [expr {$::env(ECO_WIRE_REACH) * $::pitch_y}]
  list [expr {$x0 - $reach_x}] [expr {$y0 - $reach_y}] [expr {$x1 + $reach_x}] [expr {$y1 + $reach_y}]
}

set shapes 0
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 0
      && [in_window {*}[net_box $net]]} {
    set held_wire [odb::dbSWire_create $net ROUTED]
    hold_wire $wire
    odb::dbWire_destroy $wire
    $net clearGuides
    $net setSpecial
    lappend held $net
  } else {
    odb::dbNet_destroy $net
  }
}
utl::info FLW 984 "[llength $held] other nets held with $shapes shapes."

# instances outside the windows
set kept 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[in_window [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    incr kept
  } else {
    odb::dbInst_destroy $inst
  }
}
utl::info FLW 988 "$kept instances kept."

# supply shapes outside the windows
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![in_window [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        odb::dbSBox_destroy $box
      }
    }
  }
}

# the rest of the block, blocked row by row
set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]} {
    lappend layers $layer
  }
}
set blocked 0
for {set j 0} {$j < $rows} {incr j} {
  set y0 [expr {$j == 0 ? [$die yMin] : $origin_y + $j * $pitch_y}]
  set y1 [expr {$j == $rows - 1 ? [$die yMax] : $origin_y + ($j + 1) * $pitch_y}]
  set start -1
  for {set i 0} {$i <= $columns} {incr i} {
    set open [expr {$i < $columns && ![info exists window($i,$j)]}]
    if {$open && $start < 0} {
      set start $i
    } elseif {!$open && $start >= 0} {
      set x0 [expr {$start == 0 ? [$die xMin] : $origin_x + $start * $pitch_x}]
      set x1 [expr {$i == $columns ? [$die xMax] : $origin_x + $i * $pitch_x}]
      foreach layer $layers {
        odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
      }
      incr blocked
      set start -1
    }
  }
}
utl::info FLW 985 "$blocked runs of gcells outside the windows are blocked on [llength $layers] layers."

# routing
# After the first iteration, which routes every tile, the steps of the router's own schedule
# (route shape cost 8, marker cost 32) rip up only the nets at violations, and each returns at
# once when none is left. Its second and third iterations route every tile again, as the first
# does, and took as long. A net still in violation after ECO_ROUTE_ITERATIONS steps is routed
# again in a later group instead, with the held nets that it touches (eco.tcl).
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $::env(ECO_DRC_REPORT) -single_step_dr -verbose 1
drt::step_dr 7 0 3 8 0 8 0.95 1 1
set steps {
  {7 0 8 8 32 16} {7 -1 8 8 32 16} {7 -2 8 8 32 16} {7 -3 8 8 32 16} {7 -4 8 8 32 16}
  {7 -5 8 8 32 16} {7 -6 8 8 32 16} {7 0 8 16 32 24} {7 -1 8 16 32 24} {7 -2 8 16 32 24}
}
foreach step [lrange $steps 0 [expr {$::env(ECO_ROUTE_ITERATIONS) - 2}]] {
  drt::step_dr {*}$step 0.95 0 0
}

# The router writes an access point for every connected pin on finishing, and stops with
# DRT-0300 on the pins of the held nets, so those pins are disconnected first.
foreach net $held {
  foreach iterm [$net getITerms] {
    $iterm disconnect
  }
}
drt::step_end
set open 0
dict for {name net} $routed {
  if {[$net getWire] eq "NULL"} {
    incr open
  }
}
utl::info FLW 986 "[expr {[dict size $routed] - $open}] of [dict size $routed] nets routed, [drt::detailed_route_num_drvs] violations."
write_db $::env(ECO_ROUTED_DB)
