# Repair on the routed database
# Timing, slew and hold are repaired against the extracted wires of detailed routing
# (eco_extract.tcl). Only the cells that the repair adds, resizes or moves are placed again, and
# only their nets are routed again, in a session of their own (eco_route.tcl).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route.spef
}
# The port budgets count from the registers' mean clock arrival, so the constraints are read
# again on the extracted tree, as sign-off reads them; the global-route stage's SDC holds the
# arrivals of the global-route estimate, which left four input-port hold misses of up to
# 6.1 ps unseen here on the fifth pass (run 66).
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

proc write_filled {} {
  orfs_write_db $::env(RESULTS_DIR)/5_2_eco.odb
  filler_placement $::env(FILL_CELLS)
  check_placement
  orfs_write_db $::env(RESULTS_DIR)/5_3_fillcell.odb
}

# Vt swaps (vt_swap.tcl)
# Slew drivers and the clock leaves of endpoints short of hold go to a faster Vt. Then the
# endpoints under ECO_SETUP_TARGET ps of setup at SS get faster cells on their worst paths, for
# the margin that the kit update takes, and slew and hold are checked again. Endpoints still
# short of hold get data cells of a slower Vt where setup has room.
source $::env(FLOW_DIR)/scripts/vt_swap.tcl
set ::vt_spef $::env(RESULTS_DIR)/5_2_route.spef
set swaps [vt_swap_slew_hold $::env(ECO_SWAP_ROUNDS) $::env(ECO_SWAP_HOLD_MARGIN) $::env(REPORTS_DIR)/5_2_eco_swap]
set setup_swaps [vt_swap_setup $::env(ECO_SETUP_TARGET) $::env(ECO_SETUP_ROUNDS) 2 $::env(ECO_SETUP_HOLD_GUARD)]
incr swaps [vt_swap_slew_hold $::env(ECO_SWAP_ROUNDS) $::env(ECO_SWAP_HOLD_MARGIN) $::env(REPORTS_DIR)/5_2_eco_swap_after]
set hold_swaps [vt_swap_hold_data $::env(ECO_HOLD_DATA_MARGIN) $::env(ECO_SWAP_ROUNDS) 2 $::env(ECO_HOLD_SETUP_GUARD)]
utl::info FLW 969 "$swaps cells swapped to a faster Vt for slew and hold, $setup_swaps for setup, $hold_swaps data cells to a slower Vt for hold."
vt_report_slack "After the Vt swaps"
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/5_2_eco_swapped.slew.rpt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} \
  -digits 1 > $::env(REPORTS_DIR)/5_2_eco_swapped.hold.rpt

if {!$::env(ECO_REPAIR)} {
  utl::warn FLW 964 "Repair after routing is off (ECO_REPAIR = 0); the routed database is filled after the Vt swaps."
  write_filled
}

if {$::env(ECO_REPAIR)} {
  # masters before the repair
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  vt_report_slack "Before the repair"

  # repair
  # The extracted wires give sign-off's slack within a picosecond, so the margins here are small:
  # each hold buffer and each resized cell costs a rerouted net. The clock leaf buffers are left
  # where the clock stage put them (clock_leaves.tcl), since each one moved here reroutes its
  # parent clock net, and on the third pass those nets made the largest routing windows.
  set_dont_use $::env(DONT_USE_CELLS)
  global_route -start_incremental
  repair_design_helper
  repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
  repair_timing -hold -hold_margin 3 -verbose

  # placement of what changed
  # Every other cell is locked, so that detailed placement moves only new and resized cells.
  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  utl::info FLW 960 "Repair added or resized [llength $changed] cells."
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # nets of the changed cells, with new guides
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
  vt_report_slack "After the repair, with estimates for the changed nets"
  utl::info FLW 961 "Routing [dict size $nets] nets again."

  # groups of nets
  # A scratch session routes one group, from west to east, whose windows (eco_route.tcl) cover
  # at most ECO_GROUP_GCELLS gcells, because the router's time and memory follow the windows' area.
  set grid [$block getGCellGrid]
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  set pitch_x [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
  set pitch_y [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]

  proc group_nets {names} {
    set margin $::env(ECO_WINDOW_MARGIN)
    set order {}
    foreach name $names {
      set net [dict get $::nets $name]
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
        set i0 [expr {([$box xMin] - [lindex $::grid_x 0]) / $::pitch_x - $margin}]
        set i1 [expr {([$box xMax] - [lindex $::grid_x 0]) / $::pitch_x + $margin}]
        set j0 [expr {([$box yMin] - [lindex $::grid_y 0]) / $::pitch_y - $margin}]
        set j1 [expr {([$box yMax] - [lindex $::grid_y 0]) / $::pitch_y + $margin}]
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
  proc copy_wire {net source} {
    set tech [[ord::get_db] getTech]
    set block $::block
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
  # every other net held, and so is a new net left with any other violation.
  set ::env(ECO_PATCH_DB) $::env(RESULTS_DIR)/5_2_eco_patch.odb
  set ::env(ECO_NETS) $::env(RESULTS_DIR)/5_2_eco_nets.txt
  set ::env(ECO_ROUTED_DB) $::env(RESULTS_DIR)/5_2_eco_routed.odb
  set pending [dict keys $nets]
  set round 0
  while {[llength $pending] > 0 && $round < $::env(ECO_ROUTE_ROUNDS)} {
    incr round
    set groups [group_nets $pending]
    utl::info FLW 969 "Round $round: [llength $pending] nets in [llength $groups] groups for detailed routing."
    set pending {}
    set index 0
    foreach group $groups {
      incr index
      set ::env(ECO_DRC_REPORT) $::env(REPORTS_DIR)/5_2_eco_drc_${round}_$index.rpt
      set log $::env(LOG_DIR)/5_2_eco_route_${round}_$index.log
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
          copy_wire [dict get $nets $name] $source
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
  if {![design_is_routed]} {
    utl::warn FLW 962 "Nets are left open after the repair's detailed routing; the database is written all the same."
  }
  write_filled
}
