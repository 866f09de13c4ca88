# Placement and routing of a patch on a routed database
# Used by the port clock balance (eco_balance.tcl), the repair stage's routing branch (eco.tcl,
# off with ECO_REPAIR = 0) and the kit-update ECO (kit_eco.tcl).
# Only the cells that a patch adds or resizes are placed again, and only their nets are routed
# again, each group of nets in a scratch session of its own windows (eco_route.tcl). The caller
# opens global routing with global_route -start_incremental before it edits the netlist.

# the instances and their masters, before a patch
proc eco_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Placement of what changed since $before (eco_masters): every other cell is locked, so that
# detailed placement moves only new and resized cells. Returns the changed instances.
proc eco_place_changed {before} {
  set changed {}
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  utl::info FLW 960 "The patch added or resized [llength $changed] cells."
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  return $changed
}

# The signal nets of the changed instances lose their wires, and global routing, closed here,
# gives them new guides. Returns a dictionary of the nets by name.
proc eco_changed_nets {changed} {
  set nets [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  return $nets
}

# groups of nets
# A scratch session routes one group, from west to east, whose windows (eco_route.tcl) cover
# at most ECO_GROUP_GCELLS gcells, because the router's time and memory follow the windows' area.
proc eco_group_nets {nets names} {
  set grid [[ord::get_db_block] getGCellGrid]
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  set pitch_x [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
  set pitch_y [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]
  set margin $::env(ECO_WINDOW_MARGIN)
  set order {}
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
    set cells {}
    foreach box $boxes {
      set i0 [expr {([$box xMin] - [lindex $grid_x 0]) / $pitch_x - $margin}]
      set i1 [expr {([$box xMax] - [lindex $grid_x 0]) / $pitch_x + $margin}]
      set j0 [expr {([$box yMin] - [lindex $grid_y 0]) / $pitch_y - $margin}]
      set j1 [expr {([$box yMax] - [lindex $grid_y 0]) / $pitch_y + $margin}]
      lappend cells [list $i0 $j0 $i1 $j1]
    }
    set center [expr {([lindex [lsort -integer -index 0 $cells] 0 0] + [lindex [lsort -integer -index 2 $cells] end 2]) / 2}]
    lappend order [list $center $name $cells]
  }
  set groups {}
  set group {}
  set window {}
  foreach item [lsort -integer -index 0 $order] {
    lassign $item center name cells
    set added {}
    foreach cell $cells {
      lassign $cell i0 j0 i1 j1
      for {set i $i0} {$i <= $i1} {incr i} {
        for {set j $j0} {$j <= $j1} {incr j} {
          dict set added $i,$j 1
        }
      }
    }
    if {[llength $group] > 0 && [dict size [dict merge $window $added]] > $::env(ECO_GROUP_GCELLS)} {
      lappend groups $group
      set group {}
      set window {}
    }
    set window [dict merge $window $added]
    lappend group $name
  }
  lappend groups $group
}

# copy of a wire from the scratch database
# The scratch database keeps the names of nets, instances, layers and vias, so each routed
# wire is decoded there and encoded again here, with its junctions renumbered as they come.
proc eco_copy_wire {net source} {
  set tech [[ord::get_db] getTech]
  set block [ord::get_db_block]
  set decoder [odb::dbWireDecoder]
  set encoder [odb::dbWireEncoder]
  set wire [odb::dbWire_create $net]
  $encoder begin $wire
  $decoder begin $source
  set junctions [dict create]
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    switch $opcode \
      $::odb::dbWireDecoder_PATH - $::odb::dbWireDecoder_JUNCTION - $::odb::dbWireDecoder_SHORT \
      - $::odb::dbWireDecoder_VWIRE {
        set layer [$tech findLayer [[$decoder getLayer] getName]]
        set type [$decoder getWireType]
        if {$opcode == $::odb::dbWireDecoder_PATH} {
          $encoder newPath $layer $type
        } elseif {$opcode == $::odb::dbWireDecoder_JUNCTION} {
          $encoder newPath [dict get $junctions [$decoder getJunctionValue]] $type
        } elseif {$opcode == $::odb::dbWireDecoder_SHORT} {
          $encoder newPathShort [dict get $junctions [$decoder getJunctionValue]] $layer $type
        } else {
          $encoder newPathVirtualWire [dict get $junctions [$decoder getJunctionValue]] $layer $type
        }
      } $::odb::dbWireDecoder_POINT {
        dict set junctions [$decoder getJunctionId] [$encoder addPoint {*}[$decoder getPoint]]
      } $::odb::dbWireDecoder_POINT_EXT {
        dict set junctions [$decoder getJunctionId] [$encoder addPoint {*}[$decoder getPoint_ext]]
      } $::odb::dbWireDecoder_TECH_VIA {
        set via [$tech findVia [[$decoder getTechVia] getName]]
        dict set junctions [$decoder getJunctionId] [$encoder addTechVia $via]
      } $::odb::dbWireDecoder_VIA {
        set via [$block findVia [[$decoder getVia] getName]]
        if {$via eq "NULL"} {
          set via [odb::dbVia_copy $block [$decoder getVia]]
        }
        dict set junctions [$decoder getJunctionId] [$encoder addVia $via]
      } $::odb::dbWireDecoder_RECT {
        # the decoder gives a patch's corners only through the wire's data
        set data [$decoder getJunctionId]
        $encoder addRect [$source getData $data] [$source getData [expr {$data + 1}]] \
          [$source getData [expr {$data + 2}]] [$source getData [expr {$data + 3}]]
      } $::odb::dbWireDecoder_ITERM {
        set iterm [$decoder getITerm]
        $encoder addITerm [[$block findInst [[$iterm getInst] getName]] findITerm [[$iterm getMTerm] getName]]
      } $::odb::dbWireDecoder_BTERM {
        $encoder addBTerm [$block findBTerm [[$decoder getBTerm] getName]]
      } $::odb::dbWireDecoder_RULE {
        utl::error FLW 967 "Net [$net getName] was routed with a non-default rule, which the copy does not carry."
      }
  }
  $encoder end
  $decoder -delete
  $encoder -delete
}

# detailed routing, one scratch session a group
# A held net keeps its wires in the scratch session, so a violation between it and a new net
# can't be repaired there. Both nets are routed again in the next round, with the wires of
# every other net held, and so is a new net left with any other violation. The scratch files
# are named from $stem in the results, reports and log folders. Returns the number of nets
# left in violation or open.
proc eco_route_windows {nets stem} {
  set block [ord::get_db_block]
  set ::env(ECO_PATCH_DB) $::env(RESULTS_DIR)/${stem}_patch.odb
  set ::env(ECO_NETS) $::env(RESULTS_DIR)/${stem}_nets.txt
  set ::env(ECO_ROUTED_DB) $::env(RESULTS_DIR)/${stem}_routed.odb
  set pending [dict keys $nets]
  set round 0
  while {[llength $pending] > 0 && $round < $::env(ECO_ROUTE_ROUNDS)} {
    incr round
    set groups [eco_group_nets $nets $pending]
    utl::info FLW 969 "Round $round: [llength $pending] nets in [llength $groups] groups for detailed routing."
    set pending {}
    set index 0
    foreach group $groups {
      incr index
      set ::env(ECO_DRC_REPORT) $::env(REPORTS_DIR)/${stem}_drc_${round}_$index.rpt
      set log $::env(LOG_DIR)/${stem}_route_${round}_$index.log
      write_db $::env(ECO_PATCH_DB)
      set file [open $::env(ECO_NETS) w]
      puts $file [join $group "\n"]
      close $file
      if {[catch {exec $::env(OPENROAD_EXE) -threads $::env(ECO_ROUTE_THREADS) -no_init -exit \
          $::env(FLOW_DIR)/scripts/eco_route.tcl >& $log}]} {
        utl::error FLW 987 "The scratch session of group $index in round $round failed (see $log)."
      }
      utl::info FLW 966 "Round $round, group $index of [llength $groups]:\n[exec grep -E {FLW-098[3-6]|DRT-0199} $log]"

      set scratch [odb::dbDatabase_create]
      odb::read_db $scratch $::env(ECO_ROUTED_DB)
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

      # nets in violation
      set file [open $::env(ECO_DRC_REPORT)]
      set markers [regexp -all -inline {srcs:[^\n]*} [read $file]]
      close $file
      set held_only 0
      foreach marker $markers {
        set names {}
        foreach {match name} [regexp -all -inline {net:(\S+)} $marker] {
          lappend names $name
        }
        set new 0
        foreach name $names {
          if {$name in $group} {
            incr new
          }
        }
        if {$new == 0} {
          incr held_only
          continue
        }
        foreach name $names {
          set net [$block findNet $name]
          if {$net eq "NULL" || [$net isSpecial] || $name in $pending} {
            continue
          }
          if {[$net getNonDefaultRule] ne "NULL"} {
            utl::warn FLW 957 "Net $name has a non-default rule and stays as routed, in violation with a new net."
            continue
          }
          if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
          }
          dict set nets $name $net
          lappend pending $name
        }
      }
      if {$held_only > 0} {
        utl::info FLW 958 "$held_only violations in the windows of group $index lie between held nets alone."
      }
    }
  }
  utl::info FLW 968 "[dict size $nets] nets routed in $round rounds, [llength $pending] left in violation or open."
  return [llength $pending]
}

# The boxes that the check covers: the guides' bounding box of each rerouted net, widened by a
# gcell, and two boxes joined where they overlap and their joint box is no larger than the two
# together. One box over all the balance's nets spans the die, and drt::check_drc over it
# needed over 42 GB and was stopped by the kernel (run 128). On that run's routed database,
# boxes of 90 x 60 um took 16 to 20 GB, several boxes checked in one session gave the same
# markers as each in a session of its own, and the 50 boxes of the balance's new cells' nets
# (14,765 gcells) took 4.0 GB and 7 minutes at 4 threads (run 129).
proc eco_check_boxes {nets} {
  set block [ord::get_db_block]
  set gcell [lindex [[$block getGCellGrid] getGridX] 1]
  set die [$block getDieArea]
  set boxes {}
  dict for {name net} $nets {
    # a net without guides is boxed by its pins
    set shapes {}
    foreach guide [$net getGuides] {
      lappend shapes [$guide getBox]
    }
    if {[llength $shapes] == 0} {
      foreach iterm [$net getITerms] {
        lappend shapes [$iterm getBBox]
      }
      foreach bterm [$net getBTerms] {
        lappend shapes [$bterm getBBox]
      }
    }
    if {[llength $shapes] == 0} {
      utl::error FLW 1012 "Rerouted net $name has neither routing guides nor pins to box for the check."
    }
    set box [lindex $shapes 0]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    foreach box $shapes {
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
    lappend boxes [list [expr {max([$die xMin], $x0 - $gcell)}] [expr {max([$die yMin], $y0 - $gcell)}] \
      [expr {min([$die xMax], $x1 + $gcell)}] [expr {min([$die yMax], $y1 + $gcell)}]]
  }
  set joined 1
  while {$joined} {
    set joined 0
    set result {}
    foreach box $boxes {
      lassign $box ax0 ay0 ax1 ay1
      set index 0
      set placed 0
      foreach other $result {
        lassign $other bx0 by0 bx1 by1
        if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
          set cx0 [expr {min($ax0, $bx0)}]
          set cy0 [expr {min($ay0, $by0)}]
          set cx1 [expr {max($ax1, $bx1)}]
          set cy1 [expr {max($ay1, $by1)}]
          if {double($cx1 - $cx0) * ($cy1 - $cy0) <= \
              double($ax1 - $ax0) * ($ay1 - $ay0) + double($bx1 - $bx0) * ($by1 - $by0)} {
            lset result $index [list $cx0 $cy0 $cx1 $cy1]
            set placed 1
            set joined 1
            break
          }
        }
        incr index
      }
      if {!$placed} {
        lappend result $box
      }
    }
    set boxes $result
  }
  return $boxes
}

# the gcells that a list of boxes covers, overlaps counted twice
proc eco_boxes_gcells {boxes} {
  set block [ord::get_db_block]
  set gcell [lindex [[$block getGCellGrid] getGridX] 1]
  set total 0.0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set total [expr {$total + double($x1 - $x0) * ($y1 - $y0) / $gcell / $gcell}]
  }
  return [expr {round($total)}]
}

# Check of rerouted nets by the router's own checker
# The scratch session holds the other nets' wires as special wires, and its router does not
# check corner spacing against them: run 76's sign-off routing check found 5 corner-spacing
# markers on M2 and M3 between the two rerouted nets and held ones, which drt::check_drc in
# the scratch database does not report, with the same shapes on both sides. The checker that
# sign-off uses (drt::check_drc) is therefore run over the rerouted nets' boxes, each time in a
# session of its own on the database as it stands (eco_check.tcl): called a second time in one session, it reports its first call's markers again (run 84, on the flow's gcd
# example: 5 markers before and after obstructions were laid across routed wires, 763 in a
# new session; in run 83 checks 2 and 3 gave the 5 markers of check 1 back after the nets
# there had been routed differently). At each marker between a rerouted net and another net, the marker's box, widened by
# keepout_nm, becomes a routing obstruction on its layer for the next window
# session, which routes the rerouted nets at markers again and holds the other net as it is.
# The router keeps its spacing to an obstruction, so the new wire stays clear of the held
# corner. The obstructions are taken out again after each session and never reach the
# written database. Markers among nets that were not rerouted are left as they are.
# Routing the held neighbour again as well did not finish in one window session (run 82);
# run 80's second check, which gave the same markers back after routing in two groups, was
# called in the routing's session and so showed nothing of the new routes.
# Used by the kit-update ECO and the port clock balance. Returns the number of markers left
# between a rerouted net and another net.
proc eco_check_windows {nets stem gcells keepout_nm} {
  set block [ord::get_db_block]
  set ::env(ECO_GROUP_GCELLS) $gcells
  set rerouted_nets $nets
  set keepouts {}
  set units [$block getDbUnitsPerMicron]
  set widen [expr {$keepout_nm * $units / 1000}]
  for {set check 1} {$check <= $::env(ECO_ROUTE_ROUNDS)} {incr check} {
    set boxes [eco_check_boxes $rerouted_nets]
    set report $::env(REPORTS_DIR)/${stem}_check_$check.rpt
    set log $::env(LOG_DIR)/${stem}_check_$check.log
    set ::env(ECO_CHECK_DB) $::env(RESULTS_DIR)/${stem}_check_$check.odb
    set ::env(ECO_CHECK_BOX) $boxes
    set ::env(ECO_CHECK_REPORT) $report
    file delete -force $report
    utl::info FLW 1011 "Check $check of the rerouted nets in [llength $boxes] boxes of [eco_boxes_gcells $boxes] gcells in all."
    write_db $::env(ECO_CHECK_DB)
    if {[catch {exec $::env(OPENROAD_EXE) -threads $::env(ECO_ROUTE_THREADS) -no_init -exit \
        $::env(FLOW_DIR)/scripts/eco_check.tcl >& $log}] || ![file exists $report]} {
      utl::error FLW 1010 "Check $check of the rerouted nets failed or wrote no report (see $log)."
    }
    set file [open $report]
    set text [read $file]
    close $file
    set markers [regexp -all -inline {violation type: [^\n]*\n\s*srcs:[^\n]*\n\s*bbox = [^\n]*} $text]
    if {[llength $markers] != [regexp -all {violation type:} $text]} {
      utl::error FLW 1006 "[regexp -all {violation type:} $text] markers in $report, [llength $markers] of them understood."
    }
    # boxes may overlap, and a marker in two of them is counted once
    set markers [lsort -unique $markers]
    set again [dict create]
    set found {}
    foreach marker $markers {
      set names {}
      foreach {match name} [regexp -all -inline {net:(\S+)} $marker] {
        lappend names [string map {\\ {}} $name]
      }
      set ours {}
      foreach name $names {
        if {[dict exists $rerouted_nets $name]} {
          lappend ours $name
        }
      }
      if {[llength $names] < 2 || [llength $ours] == 0} {
        continue
      }
      if {![regexp {violation type: ([^\n]*)\n.*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
          $marker -> type bx0 by0 bx1 by1 layer_name]} {
        utl::error FLW 1006 "Marker of the check not understood: $marker"
      }
      set layer [[ord::get_db_tech] findLayer $layer_name]
      if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
        utl::error FLW 1007 "Marker of the check on layer $layer_name, which is no routing layer: $marker"
      }
      set box [list $layer [expr {round($bx0 * $units) - $widen}] [expr {round($by0 * $units) - $widen}] \
        [expr {round($bx1 * $units) + $widen}] [expr {round($by1 * $units) + $widen}]]
      lappend keepouts $box
      lappend found "$type on $layer_name at $bx0 $by0 ([join $names { and }])"
      foreach name $ours {
        dict set again $name [dict get $rerouted_nets $name]
      }
    }
    utl::info FLW 1005 "Check $check of the rerouted nets: [llength $markers] markers in the box, [llength $found] between a rerouted net and another net[expr {[llength $found] ? ": [join $found {; }]" : ""}]."
    if {[dict size $again] == 0} {
      break
    }
    if {$check == $::env(ECO_ROUTE_ROUNDS)} {
      utl::warn FLW 1008 "[llength $found] markers are left after $check checks."
      return [llength $found]
    }
    set obstructions {}
    foreach keepout $keepouts {
      lappend obstructions [odb::dbObstruction_create $block {*}$keepout]
    }
    dict for {name net} $again {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    utl::info FLW 1009 "Routing [join [dict keys $again] {, }] again with [llength $keepouts] obstructions at the markers."
    set left [eco_route_windows $again ${stem}_check_$check]
    foreach obstruction $obstructions {
      odb::dbObstruction_destroy $obstruction
    }
  }
  return 0
}
