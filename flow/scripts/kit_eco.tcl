# kit-update ECO on the signed-off database
# Reads the signed-off routed database with parasitics extracted by the updated kit's rules
# (kit_eco_extract.tcl), bans the updated kit's masters, replaces every banned instance, repairs
# slew, hold and setup by Vt swaps on the same footprint, and writes the database, DEF and netlist.
# A Vt swap moves no cell and needs no new wire. A banned instance that only a cell of another
# footprint could replace stops the script with the count of such cells. A net that the swaps
# leave over the slew or capacitance limit is split: a new buffer takes its far loads, is placed
# with every other cell locked, and the changed nets are routed again in windows of their own
# (eco_patch.tcl). A miss that is left after that is printed.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(KIT_ECO_DB) 6_start.sdc
# the updated kit's placement and global-route RC, for any estimate in this session
source $::env(KIT_SET_RC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
source $::env(FLOW_DIR)/scripts/vt_swap.tcl
source $::env(FLOW_DIR)/scripts/eco_patch.tcl
set ::vt_spef $::env(RESULTS_DIR)/$::env(KIT_ECO_SPEF)
vt_annotate
# The port budgets count from the registers' mean clock arrival, so the constraints are read
# again on the extracted tree, as sign-off reads them.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# the updated kit's banned masters, dont_use for every later step
set banned {}
set file [open $::env(KIT_BANNED)]
foreach name [split [read $file] \n] {
  if {[string trim $name] ne ""} {
    lappend banned [string trim $name]
  }
}
close $file
set_dont_use $::env(DONT_USE_CELLS)
set_dont_use $banned
utl::info FLW 978 "[llength $banned] masters banned by the kit update."

proc cell_counts {} {
  set counts [dict create cells 0 SLVT 0 LVT 0 RVT 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    dict incr counts cells
    foreach {suffix flavour} {_ASAP7_75t_SL SLVT _ASAP7_75t_L LVT _ASAP7_75t_R RVT} {
      if {[string match *$suffix [$master getName]]} {
        dict incr counts $flavour
        break
      }
    }
  }
  return $counts
}

proc banned_instances {banned} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $banned [[$inst getMaster] getName]] >= 0} {
      lappend found $inst
    }
  }
  return $found
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
vt_report_slack "Before the ECO, scaled parasitics"
utl::info FLW 979 "Before the ECO: [cell_counts]."
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/kit_eco_before.slew.rpt
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} \
  -digits 1 > $::env(REPORTS_DIR)/kit_eco_before.setup.rpt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} \
  -digits 1 > $::env(REPORTS_DIR)/kit_eco_before.hold.rpt

# banned instances
# An SLVT and-or-invert or or-and-invert cell becomes the same function in the fastest allowed Vt
# of the same footprint (LVT); any other banned instance is counted and stops the script.
set same_footprint 0
set other {}
foreach inst [banned_instances $banned] {
  set master [vt_step $inst -1]
  if {$master eq ""} {
    lappend other "[$inst getName] ([[$inst getMaster] getName])"
    continue
  }
  utl::info FLW 991 "Banned: [$inst getName] [[$inst getMaster] getName] to [$master getName]."
  $inst swapMaster $master
  incr same_footprint
}
if {[llength $other] > 0} {
  utl::error FLW 992 "[llength $other] banned instances have no allowed master on their footprint: [join [lrange $other 0 9] {, }]"
}
vt_annotate
vt_report_slack "After $same_footprint banned cells swapped on their footprint"

# repair by Vt swaps
set slew_hold [vt_swap_clock_slew $::env(ECO_CLOCK_SLEW) $::env(KIT_ECO_SWAP_ROUNDS)]
incr slew_hold [vt_swap_slew_hold $::env(KIT_ECO_SWAP_ROUNDS) $::env(KIT_ECO_HOLD_MARGIN) \
  $::env(REPORTS_DIR)/kit_eco_swap]
set setup [vt_swap_setup $::env(KIT_ECO_SETUP_TARGET) $::env(KIT_ECO_SETUP_ROUNDS) 2 $::env(KIT_ECO_HOLD_GUARD)]
set slew_hold_after [vt_swap_slew_hold $::env(KIT_ECO_SWAP_ROUNDS) $::env(KIT_ECO_HOLD_MARGIN) \
  $::env(REPORTS_DIR)/kit_eco_swap_after]
set hold_data [vt_swap_hold_data $::env(KIT_ECO_HOLD_MARGIN) $::env(KIT_ECO_SWAP_ROUNDS) 2 \
  $::env(KIT_ECO_HOLD_SETUP_GUARD)]
vt_report_slack "After the Vt swaps, scaled parasitics"

# slew by a split
# The driver of a net with a pin over the slew or capacitance limit keeps the loads within half
# of its farthest load's distance, and a new buffer of its master (BUFx6f_ASAP7_75t_L where the
# driver is no buffer) takes the others from their centre. On the fifth pass one 38-load net
# (net9998) went over the slew limit by up to 11.6 ps at SS: its driver sat at one end, and the
# wire's resistance, not the driver, set the far loads' slew (61 ps at the driver, 332 ps at the
# far loads; a BUFx12 driver still left 0.3 ps under the limit). The fill under the new
# buffer's place is taken out, the buffer is placed with every other cell locked, the fill cells
# that it doesn't cover are put back under their names, and only the gaps left are filled anew.
proc limit_nets {} {
  set nets [dict create]
  set report $::env(REPORTS_DIR)/kit_eco_split.slew.rpt
  report_check_types -max_slew -max_capacitance -violators > $report
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[string match "*(VIOLATED)*" $line]} {
      set pin [sta::find_pin [lindex $line 0]]
      if {$pin ne "NULL" && $pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} {
          dict set nets [get_full_name $net] 1
        }
      }
    }
  }
  close $file
  return [dict keys $nets]
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc is_fill {inst} {
  expr {[lsearch -exact $::env(FILL_CELLS) [[$inst getMaster] getName]] >= 0}
}

set split_nets [limit_nets]
set split_buffers 0
set rerouted 0
set route_left 0
if {[llength $split_nets] > 0} {
  set before_split [eco_masters]
  set_dont_use $::env(DONT_USE_CELLS)
  set_dont_use $banned
  global_route -start_incremental
  set places {}
  foreach name $split_nets {
    set net [$block findNet $name]
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [llength $loads] < 2} {
      utl::warn FLW 1001 "Net $name is over a limit but has no driving cell or a single load, and is not split."
      continue
    }
    lassign [pin_center $driver] dx dy
    set farthest 0
    foreach iterm $loads {
      lassign [pin_center $iterm] x y
      set farthest [expr {max($farthest, abs($x - $dx) + abs($y - $dy))}]
    }
    set far {}
    set sx 0
    set sy 0
    foreach iterm $loads {
      lassign [pin_center $iterm] x y
      if {abs($x - $dx) + abs($y - $dy) > $farthest / 2} {
        lappend far [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        incr sx $x
        incr sy $y
      }
    }
    set master [[$driver getInst] getMaster]
    if {![string match BUF* [$master getName]]} {
      set master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
    }
    set units [$block getDbUnitsPerMicron]
    set x [expr {double($sx) / [llength $far] / $units}]
    set y [expr {double($sy) / [llength $far] / $units}]
    incr split_buffers
    insert_buffer -net $name -load_pins $far -buffer_cell [$master getName] -location [list $x $y] \
      -buffer_name kit_split_$split_buffers -net_name kit_split_net_$split_buffers
    # insert_buffer appends a number to the names that it is given
    set new_net [$block findNet [get_full_name [get_nets -of_objects [lindex $far 0]]]]
    set buffer ""
    foreach iterm [$new_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set buffer [$iterm getInst]
      }
    }
    utl::info FLW 1002 [format "Split: %s (%d loads, driver %s at %.1f %.1f um): %d loads to %s (%s) on %s at %.1f %.1f um." \
      $name [llength $loads] [[$driver getInst] getName] [expr {double($dx) / $units}] [expr {double($dy) / $units}] \
      [llength $far] [$buffer getName] [$master getName] [$new_net getName] $x $y]
    lappend places [list [expr {round($x * $units)}] [expr {round($y * $units)}]]
  }

  # fill around the new buffers' places
  set reach [expr {round($::env(KIT_ECO_FILL_REACH) * [$block getDbUnitsPerMicron])}]
  set row_height [[lindex [$block getRows] 0] getSite]
  set row_height [$row_height getHeight]
  set fill {}
  foreach inst [$block getInsts] {
    if {![is_fill $inst]} {
      continue
    }
    set box [$inst getBBox]
    foreach place $places {
      lassign $place x y
      if {[$box xMax] > $x - $reach && [$box xMin] < $x + $reach
          && [$box yMax] > $y - 2 * $row_height && [$box yMin] < $y + 2 * $row_height} {
        lappend fill [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        odb::dbInst_destroy $inst
        break
      }
    }
  }
  set changed [eco_place_changed $before_split]

  # The fill cells that no new buffer covers go back under their names. Where a buffer covers
  # one, the rest of its span is filled with fill cells of the same Vt, widest first (the
  # placer's own filler_placement still held the fill cells taken out, and overlapped those put
  # back).
  set widths {}
  foreach name $::env(FILL_CELLS) {
    set master [[ord::get_db] findMaster $name]
    lappend widths [list [$master getWidth] $name]
  }
  set widths [lsort -integer -decreasing -index 0 $widths]
  set kept 0
  set refilled 0
  foreach item $fill {
    lassign $item name master location orient
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation {*}$location
    set box [$inst getBBox]
    set spans [list [list [$box xMin] [$box xMax]]]
    foreach cell $changed {
      set other [$cell getBBox]
      if {[$box yMax] <= [$other yMin] || [$box yMin] >= [$other yMax]} {
        continue
      }
      set cut {}
      foreach span $spans {
        lassign $span x0 x1
        if {$x1 <= [$other xMin] || $x0 >= [$other xMax]} {
          lappend cut $span
          continue
        }
        if {$x0 < [$other xMin]} {
          lappend cut [list $x0 [$other xMin]]
        }
        if {$x1 > [$other xMax]} {
          lappend cut [list [$other xMax] $x1]
        }
      }
      set spans $cut
    }
    if {[llength $spans] == 1 && [lindex $spans 0] eq [list [$box xMin] [$box xMax]]} {
      $inst setPlacementStatus PLACED
      incr kept
      continue
    }
    odb::dbInst_destroy $inst
    regexp {(_ASAP7_75t_[A-Z]+)$} $master -> flavour
    foreach span $spans {
      lassign $span x0 x1
      while {$x0 < $x1} {
        set placed 0
        foreach width_name $widths {
          lassign $width_name width filler
          if {[string match *$flavour $filler] && $width <= $x1 - $x0} {
            incr refilled
            set piece [odb::dbInst_create $block [[ord::get_db] findMaster $filler] KIT_FILL_$refilled]
            $piece setOrient $orient
            $piece setLocation $x0 [lindex $location 1]
            $piece setPlacementStatus PLACED
            incr x0 $width
            set placed 1
            break
          }
        }
        if {!$placed} {
          utl::error FLW 1004 "No fill cell of $flavour fits the [expr {$x1 - $x0}] dbu left beside the new buffers."
        }
      }
    }
  }
  global_connect
  check_placement -verbose
  utl::info FLW 1003 "Fill: [llength $fill] cells taken out around the new buffers, $kept put back, [expr {[llength $fill] - $kept}] under them, $refilled new ones beside them."

  set nets [eco_changed_nets $changed]
  set rerouted [dict size $nets]
  utl::info FLW 961 "Routing [dict size $nets] nets again: [join [dict keys $nets] {, }]."
  set route_left [eco_route_windows $nets 7_2_kit_eco]

  # check of the rerouted nets by the router's own checker (eco_patch.tcl)
  set rerouted_nets $nets
  eco_check_windows $nets 7_2_kit_eco $::env(KIT_ECO_CHECK_GCELLS) $::env(KIT_ECO_KEEPOUT)
  set rerouted [dict size $rerouted_nets]
  if {![design_is_routed]} {
    utl::warn FLW 962 "Nets are left open after the split's detailed routing; the database is written all the same."
  }
  vt_report_slack "After the split, scaled parasitics and estimates for the changed nets"
}

# figures
set resized 0
set added 0
set fill_added 0
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    if {[is_fill $inst]} {
      incr fill_added
    } else {
      incr added
    }
  } else {
    incr kept
    if {[dict get $before $name] ne [[$inst getMaster] getName]} {
      incr resized
    }
  }
}
set removed [expr {[dict size $before] - $kept}]
set left [llength [banned_instances $banned]]
utl::info FLW 993 "ECO figures: banned cells swapped on the same footprint $same_footprint; banned cells replaced otherwise 0; buffers added for setup and hold 0; buffers added for slew $split_buffers (nets split); cells added in all $added; cells resized for slew and hold $slew_hold + $slew_hold_after faster and $hold_data slower (Vt swaps); cells resized for setup $setup (Vt swaps); cells changed in all $resized; cells removed $removed (fill cells under new buffers; $fill_added fill cells added in gaps); cells moved 0; nets rerouted $rerouted ($route_left left in violation or open); banned instances left $left."
utl::info FLW 979 "After the ECO: [cell_counts]."
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/kit_eco_after.slew.rpt
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} \
  -digits 1 > $::env(REPORTS_DIR)/kit_eco_after.setup.rpt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} \
  -digits 1 > $::env(REPORTS_DIR)/kit_eco_after.hold.rpt
if {$left > 0} {
  utl::error FLW 994 "$left banned instances are left."
}
set misses {}
foreach corner {slow fast} {
  foreach {check min_max} {setup max hold min} {
    set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $min_max]]
    if {$slack < 0} {
      lappend misses [format "%s at the %s corner %.1f ps" $check $corner $slack]
    }
  }
}
set slew_lines [llength [lsearch -all [split [read [set file [open $::env(REPORTS_DIR)/kit_eco_after.slew.rpt]]] \n] *VIOLATED*]]
close $file
if {$slew_lines > 0} {
  lappend misses "$slew_lines slew or capacitance violations"
}
if {[llength $misses] > 0} {
  utl::warn FLW 995 "Left after the ECO: [join $misses {; }]."
}

orfs_write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog -remove_cells [find_physical_only_masters] $::env(RESULTS_DIR)/6_final.v
