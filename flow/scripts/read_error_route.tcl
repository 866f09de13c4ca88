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
# nets in the way
# The new cells sit where fill was, under other nets' wires. A net with a wire on M1 or M2, or a
# via from M1, over a new cell is routed again as well, since a window session holds every other
# net as it is (in run 101 such wires kept a session at 1,441 violations after its first iteration).
set units [$block getDbUnitsPerMicron]
set bin [expr {2 * $units}]
set cell_boxes [dict create]
dict for {name -} $new_cells {
  set box [[$block findInst $name] getBBox]
  for {set i [expr {[$box xMin] / $bin}]} {$i <= [$box xMax] / $bin} {incr i} {
    for {set j [expr {[$box yMin] / $bin}]} {$j <= [$box yMax] / $bin} {incr j} {
      dict lappend cell_boxes $i,$j [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set low_layers {M1 M2}
set in_the_way 0
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $nets [$net getName]] || [$net getWire] eq "NULL"
      || [$net getNonDefaultRule] ne "NULL"} {
    continue
  }
  $paths begin [$net getWire]
  set found 0
  while {!$found && [$paths getNextPath $path]} {
    while {!$found && [$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M1"} {
          continue
        }
      } elseif {[lsearch -exact $low_layers [[$shape getTechLayer] getName]] < 0} {
        continue
      }
      set x0 [$shape xMin]
      set y0 [$shape yMin]
      set x1 [$shape xMax]
      set y1 [$shape yMax]
      for {set i [expr {$x0 / $bin}]} {!$found && $i <= $x1 / $bin} {incr i} {
        for {set j [expr {$y0 / $bin}]} {!$found && $j <= $y1 / $bin} {incr j} {
          if {![dict exists $cell_boxes $i,$j]} {
            continue
          }
          foreach box [dict get $cell_boxes $i,$j] {
            lassign $box bx0 by0 bx1 by1
            if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
              set found 1
              break
            }
          }
        }
      }
    }
  }
  if {$found} {
    dict set nets [$net getName] $net
    incr in_the_way
  }
}
$paths -delete
$path -delete
$path_shape -delete
utl::info FLW 1143 "$in_the_way other nets have wires on M1 or M2 over new cells and are routed again."

set new_nets 0
dict for {name net} $nets {
  if {[$net getWire] eq "NULL"} {
    incr new_nets
  }
}
utl::info FLW 1140 "Routing [dict size $nets] nets: $new_nets without wires, the others with a pin added or taken away or in the way."

# guides
# The nets to route lose their wires, and take the guides of a global routing of the whole block
# in a session of its own (read_error_guides.tcl), in which every net is routed. Run 108's
# placement, with the patch packed north of the reorder buffer, kept the global router in its
# maze routing for over ten minutes (runs 103 and 104); the spread patch routes in under a minute.
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
exec $::env(OPENROAD_EXE) -threads $::env(READ_ERROR_ROUTE_THREADS) -no_init -exit \
  $::env(FLOW_DIR)/scripts/read_error_guides.tcl > $::env(LOG_DIR)/8_3_guides.log 2>@1
puts [exec grep -E {FLW-1150|GRT-0(096|018|014)|Total  } $::env(LOG_DIR)/8_3_guides.log]
set tech [ord::get_db_tech]
set guided 0
set file [open $::env(RESULTS_DIR)/8_3_route.guide]
set net NULL
while {[gets $file line] >= 0} {
  set line [string trim $line]
  if {$line eq "(" || $line eq ""} {
    continue
  } elseif {$line eq ")"} {
    set net NULL
  } elseif {[llength $line] == 1} {
    set net NULL
    if {[dict exists $nets $line]} {
      set net [dict get $nets $line]
      $net clearGuides
      incr guided
    }
  } elseif {$net ne "NULL"} {
    lassign $line x0 y0 x1 y1 name
    set rect [odb::Rect]
    $rect init $x0 $y0 $x1 $y1
    set layer [$tech findLayer $name]
    odb::dbGuide_create $net $layer $layer $rect 0
  }
}
close $file
set unguided 0
dict for {name net} $nets {
  if {[llength [$net getGuides]] == 0} {
    incr unguided
  }
}
if {$unguided > 0} {
  utl::error FLW 1148 "$unguided of the nets to route have no guides after global routing."
}
utl::info FLW 1148 "Guides: $guided nets guided by the global routing."
write_db $::env(RESULTS_DIR)/8_3_global.odb

# detailed routing in windows
# On the whole block the detailed router's memory follows the block, not the patch: its first
# iteration grows with the tiles done, whatever is routed in them. With 4,554 nets to route it
# held 15.9 GB at 10% and 37.8 GB at its end (run 107, 8 threads), much as the flow's own
# routing of the whole block did (31 GB), and neither 4 threads (run 100) nor another allocator
# changed that. The nets are therefore routed in scratch sessions of their own windows
# (eco_route.tcl), which hold every other net there as it is and block the rest; the sessions'
# memory follows the windows' area. Windows are READ_ERROR_WINDOW_MARGIN gcells around each
# net's guides, and the nets are grouped by READ_ERROR_BANDS bands of the die by their pins'
# centre. Groups whose windows, with the reach of the wires that they hold, share no gcell can be
# routed side by side, READ_ERROR_SESSIONS at a time. Nets left in violation, and the held nets
# at their violations, are routed again in the next round, in windows two gcells wider each
# round: after three rounds at one width, 24 nets were left, most of them buffered nets of 25 to
# 83 pins shorted against held wires in the dense part of the patch (run 114); one more session
# eight gcells wide left 2 violations, each against a held net (run 115). In the last round a net
# in violation keeps its wires, so that the violations stay on record and no net is left open.
source $::env(FLOW_DIR)/scripts/eco_patch.tcl
set ::env(ECO_ROUTE_THREADS) $::env(READ_ERROR_ROUTE_THREADS)

proc group_cells {nets names} {
  set grid [[ord::get_db_block] getGCellGrid]
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  set pitch_x [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
  set pitch_y [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]
  set margin [expr {$::env(ECO_WINDOW_MARGIN) + $::env(ECO_WIRE_REACH)}]
  set cells [dict create]
  foreach name $names {
    set net [dict get $nets $name]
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
      set i0 [expr {([$box xMin] - [lindex $grid_x 0]) / $pitch_x - $margin}]
      set i1 [expr {([$box xMax] - [lindex $grid_x 0]) / $pitch_x + $margin}]
      set j0 [expr {([$box yMin] - [lindex $grid_y 0]) / $pitch_y - $margin}]
      set j1 [expr {([$box yMax] - [lindex $grid_y 0]) / $pitch_y + $margin}]
      for {set i $i0} {$i <= $i1} {incr i} {
        for {set j $j0} {$j <= $j1} {incr j} {
          dict set cells $i,$j 1
        }
      }
    }
  }
  return $cells
}

set pending [dict keys $nets]
set violations 0
set round 0
set sessions 0
while {[llength $pending] > 0 && $round < $::env(READ_ERROR_ROUTE_ROUNDS)} {
  incr round
  set ::env(ECO_ROUTE_ITERATIONS) $::env(READ_ERROR_ROUTE_ITERATIONS)
  set ::env(ECO_WINDOW_MARGIN) [expr {$::env(READ_ERROR_WINDOW_MARGIN) + 2 * ($round - 1)}]
  # groups: READ_ERROR_BANDS bands of the die by the x of each net's pins' centre
  set die [$block getDieArea]
  set band_width [expr {([$die xMax] - [$die xMin]) / $::env(READ_ERROR_BANDS) + 1}]
  set groups {}
  for {set band 0} {$band < $::env(READ_ERROR_BANDS)} {incr band} {
    lappend groups {}
  }
  foreach name $pending {
    set net [dict get $nets $name]
    set sx 0
    set count 0
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      incr sx [expr {([$box xMin] + [$box xMax]) / 2}]
      incr count
    }
    set band [expr {$count ? min(($sx / $count - [$die xMin]) / $band_width, $::env(READ_ERROR_BANDS) - 1) : 0}]
    lset groups $band [concat [lindex $groups $band] [list $name]]
  }
  set kept {}
  foreach group $groups {
    if {[llength $group] > 0} {
      lappend kept $group
    }
  }
  set groups $kept
  set pending {}
  set footprints {}
  foreach group $groups {
    lappend footprints [expr {$::env(READ_ERROR_SESSIONS) > 1 ? [group_cells $nets $group] : {}}]
  }
  utl::info FLW 1144 "Round $round: [llength [join $groups]] nets in [llength $groups] groups."
  set waiting {}
  for {set index 0} {$index < [llength $groups]} {incr index} {
    lappend waiting $index
  }
  while {[llength $waiting] > 0} {
    set wave {}
    set taken [dict create]
    foreach index $waiting {
      if {[llength $wave] >= $::env(READ_ERROR_SESSIONS)} {
        break
      }
      set clash 0
      foreach cell [dict keys [lindex $footprints $index]] {
        if {[dict exists $taken $cell]} {
          set clash 1
          break
        }
      }
      if {!$clash} {
        lappend wave $index
        set taken [dict merge $taken [lindex $footprints $index]]
      }
    }
    set rest {}
    foreach index $waiting {
      if {$index ni $wave} {
        lappend rest $index
      }
    }
    set waiting $rest

    # the wave's sessions, started together from one copy of the database
    write_db $::env(RESULTS_DIR)/8_3_route_patch.odb
    set commands {}
    foreach index $wave {
      incr sessions
      set stem $::env(RESULTS_DIR)/8_3_route_${round}_$index
      set file [open ${stem}_nets.txt w]
      puts $file [join [lindex $groups $index] \n]
      close $file
      file delete -force ${stem}.status
      lappend commands "(env ECO_PATCH_DB=$::env(RESULTS_DIR)/8_3_route_patch.odb ECO_NETS=${stem}_nets.txt\
        ECO_ROUTED_DB=${stem}_routed.odb ECO_DRC_REPORT=${stem}_drc.rpt $::env(OPENROAD_EXE)\
        -threads $::env(ECO_ROUTE_THREADS) -no_init -exit $::env(FLOW_DIR)/scripts/eco_route.tcl\
        > $::env(LOG_DIR)/8_3_route_${round}_$index.log 2>&1; echo \$? > ${stem}.status) &"
    }
    exec sh -c "[join $commands { }] wait"
    foreach index $wave {
      set stem $::env(RESULTS_DIR)/8_3_route_${round}_$index
      set log $::env(LOG_DIR)/8_3_route_${round}_$index.log
      if {![file exists ${stem}.status] || [string trim [read [set file [open ${stem}.status]]]] ne "0"} {
        utl::error FLW 1145 "The window session of group $index in round $round failed (see $log)."
      }
      close $file
      utl::info FLW 1146 "Round $round, group $index of [llength $groups]:\n[exec grep -E {FLW-098[3-6]} $log]"
      set group [lindex $groups $index]
      set scratch [odb::dbDatabase_create]
      odb::read_db $scratch ${stem}_routed.odb
      set scratch_block [[$scratch getChip] getBlock]
      foreach name $group {
        set source [[$scratch_block findNet $name] getWire]
        if {$source eq "NULL"} {
          lappend pending $name
        } else {
          eco_copy_wire [dict get $nets $name] $source
        }
      }
      odb::dbDatabase_destroy $scratch

      # nets in violation, with the held nets at their violations
      set file [open ${stem}_drc.rpt]
      set last [expr {$round == $::env(READ_ERROR_ROUTE_ROUNDS)}]
      set markers [regexp -all -inline {srcs:[^\n]*} [read $file]]
      close $file
      foreach marker $markers {
        set names {}
        foreach {match name} [regexp -all -inline {net:(\S+)} $marker] {
          lappend names $name
        }
        set ours 0
        foreach name $names {
          if {$name in $group} {
            incr ours
          }
        }
        if {$ours == 0} {
          continue
        }
        if {$last} {
          incr violations
          continue
        }
        foreach name $names {
          set net [$block findNet $name]
          if {$net eq "NULL" || [$net isSpecial] || $name in $pending || [$net getNonDefaultRule] ne "NULL"} {
            continue
          }
          if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
          }
          dict set nets $name $net
          lappend pending $name
        }
      }
    }
  }
}
utl::info FLW 1147 "[dict size $nets] nets routed in $round rounds and $sessions window sessions: $violations violations left, [llength $pending] nets open."
if {[design_is_routed]} {
  utl::info FLW 1141 "Every net is routed."
} else {
  utl::warn FLW 1142 "Nets are left open; the database is written all the same."
}
write_db $::env(RESULTS_DIR)/8_3_route.odb
