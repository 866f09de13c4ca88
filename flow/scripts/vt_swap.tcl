# Vt swaps on a routed database
# The RVT, LVT and SLVT versions of an ASAP7 cell share footprint and pins, so a swap needs no new
# wire, only a new GDS. Used by the repair stage (eco.tcl) and by the kit-update ECO (kit_eco.tcl).

# An SLVT and-or-invert or or-and-invert cell of three or more inputs is banned by the kit
# update (flow/scripts/kit_update.py counts the same cells from the Liberty pins), so no swap
# makes one.
proc vt_kit_banned {master} {
  set name [$master getName]
  if {![string match *_ASAP7_75t_SL $name]
      || ![regexp {^(AOI[0-9]+|OAI[0-9]+|A[0-9]+O[0-9]+[A-Za-z0-9]*I|O[0-9]+A[0-9]+[A-Za-z0-9]*I)x} $name]} {
    return 0
  }
  set inputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
      incr inputs
    }
  }
  return [expr {$inputs >= 3}]
}

# A master that the design may use: not dont_use in the Liberty that the session read, and not
# banned by the kit update.
proc vt_allowed {master} {
  set cells [get_lib_cells -quiet */[$master getName]]
  if {$cells eq ""} {
    return 0
  }
  foreach cell $cells {
    if {[get_property $cell dont_use]} {
      return 0
    }
  }
  return [expr {![vt_kit_banned $master]}]
}

# the next faster (direction 1) or slower (direction -1) allowed Vt of an instance's master
proc vt_step {inst direction} {
  set name [[$inst getMaster] getName]
  set order {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_SL}
  foreach suffix $order {
    if {[string match *$suffix $name]} {
      set base [string range $name 0 end-[string length $suffix]]
      set index [lsearch -exact $order $suffix]
      for {set next [expr {$index + $direction}]} {$next >= 0 && $next < [llength $order]} {incr next $direction} {
        set master [[ord::get_db] findMaster $base[lindex $order $next]]
        if {$master ne "NULL" && [vt_allowed $master]} {
          return $master
        }
      }
      return ""
    }
  }
  return ""
}

# A swap drops the parasitics of the instance's pins from the timer, so the nets are annotated
# again from the extracted SPEF (::vt_spef) after each round.
proc vt_annotate {} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::vt_spef
  }
}

proc vt_report_slack {stage} {
  foreach corner {slow fast} {
    utl::info FLW 965 [format "%s, %s corner: worst setup slack %.1f, worst hold slack %.1f." $stage $corner \
      [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]] \
      [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]]
  }
}

# the nearest buffer above a clock cell that has a faster allowed Vt, at most levels buffers up;
# a clock gate is passed through its clock input, since the gates are not swapped. On run 117 a
# scan input missed hold at FF by 1.0 ps behind an SLVT leaf, whose gated branch's first buffer
# was still RVT. Returns the cell, or "" if none.
proc vt_clock_parent {cell levels} {
  for {set level 0} {$level < $levels} {incr level} {
    set input [get_pins -quiet -of_objects $cell -filter "is_clock"]
    if {$input eq ""} {
      set input [get_pins -quiet -of_objects $cell -filter "direction == input"]
    }
    if {[llength $input] != 1} {
      return ""
    }
    set net [get_nets -quiet -of_objects $input]
    if {$net eq ""} {
      return ""
    }
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
    if {$driver eq ""} {
      return ""
    }
    set cell [get_cells -of_objects $driver]
    set master [[sta::sta_to_db_inst $cell] getMaster]
    if {[string match BUF* [$master getName]] && [vt_step [sta::sta_to_db_inst $cell] 1] ne ""} {
      return $cell
    }
    if {![string match BUF* [$master getName]] && ![string match ICG* [$master getName]]} {
      return ""
    }
  }
  return ""
}

# Slew drivers and hold clock leaves
# A net over its slew limit gets a faster driver, and an endpoint with less than hold_margin ps
# of hold gets a faster leaf buffer on its clock, which clocks it earlier. Speeding a leaf also
# launches its registers earlier, so the endpoints that they feed are checked again in the next
# round. Returns the number of swaps.
proc vt_swap_slew_hold {rounds hold_margin report_stem} {
  set swaps 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set chosen [dict create]
    set report ${report_stem}_${round}.slew.rpt
    report_check_types -max_slew -violators > $report
    set file [open $report]
    foreach line [split [read $file] \n] {
      if {[string match "*(VIOLATED)*" $line]} {
        set pin [sta::find_pin [lindex $line 0]]
        if {$pin eq "NULL" || $pin eq ""} {
          continue
        }
        set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
        if {$driver ne ""} {
          set cell [get_cells -of_objects $driver]
          dict set chosen [get_full_name $cell] [list slew $cell]
        }
      }
    }
    close $file
    set endpoints {}
    foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max $hold_margin] {
      lappend endpoints [get_property $path endpoint]
    }
    foreach endpoint $endpoints {
      if {[string first / [get_full_name $endpoint]] < 0} {
        continue
      }
      set clock [get_pins -quiet -of_objects [get_cells -of_objects $endpoint] -filter "is_clock"]
      if {$clock eq ""} {
        continue
      }
      set leaf [lindex [get_pins -quiet -of_objects [get_nets -of_objects $clock] -filter "direction == output"] 0]
      if {$leaf ne ""} {
        set cell [get_cells -of_objects $leaf]
        dict set chosen [get_full_name $cell] [list hold $cell]
      }
    }
    set count 0
    set swapped [dict create]
    dict for {name entry} $chosen {
      lassign $entry reason cell
      set inst [sta::sta_to_db_inst $cell]
      set master [vt_step $inst 1]
      if {$master eq "" && $reason eq "hold"} {
        # The leaf is already at the fastest Vt: a buffer further up the same clock path
        # (vt_clock_parent) takes the swap instead.
        set upper [vt_clock_parent $cell 4]
        if {$upper ne ""} {
          utl::info FLW 971 "Round $round, hold: $name is at its fastest Vt; [get_full_name $upper] on its clock path is swapped instead."
          set name [get_full_name $upper]
          set inst [sta::sta_to_db_inst $upper]
          set master [vt_step $inst 1]
        }
      }
      if {$master eq ""} {
        utl::warn FLW 967 "No faster version of [[$inst getMaster] getName] for $name ($reason)."
        continue
      }
      if {[dict exists $swapped $name]} {
        continue
      }
      dict set swapped $name 1
      utl::info FLW 968 "Round $round, $reason: $name [[$inst getMaster] getName] to [$master getName]."
      $inst swapMaster $master
      incr count
    }
    incr swaps $count
    if {$count == 0} {
      break
    }
    vt_annotate
  }
  return $swaps
}

# Clock pin slew
# Sign-off holds register clock pins to 60 ps of slew at TT, a corner that the flow does not
# load. A pin over limit ps at the slow corner, where clock slews came out 1.20 to 1.35 times
# those at TT (run 117), gets a faster driver on its net. Returns the number of swaps.
proc vt_swap_clock_slew {limit rounds} {
  set swaps 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set chosen [dict create]
    foreach pin [all_registers -clock_pins] {
      set slew [get_property $pin slew_max_rise]
      if {$slew <= $limit} {
        continue
      }
      set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
      if {$driver ne ""} {
        set cell [get_cells -of_objects $driver]
        dict set chosen [get_full_name $cell] [list $cell [get_full_name $pin] $slew]
      }
    }
    set count 0
    dict for {name entry} $chosen {
      lassign $entry cell pin slew
      set inst [sta::sta_to_db_inst $cell]
      set master [vt_step $inst 1]
      if {$master eq ""} {
        utl::warn FLW 972 [format "No faster version of %s for %s (%.1f ps of clock slew at %s)." \
          [[$inst getMaster] getName] $name $slew $pin]
        continue
      }
      utl::info FLW 973 [format "Round %d, clock slew: %.1f ps at %s; %s %s to %s." $round $slew $pin $name \
        [[$inst getMaster] getName] [$master getName]]
      $inst swapMaster $master
      incr count
    }
    incr swaps $count
    if {$count == 0} {
      break
    }
    vt_annotate
  }
  return $swaps
}

# the cells of an endpoint's worst setup path, from the endpoint back to the launching register
# or input port, each as {stage delay in ps, output pin}; the path is followed through each
# cell's input of least setup slack, without expanding timing paths (which crashed the timer
# after swaps)
proc vt_worst_path_stages {endpoint} {
  set stages {}
  set pin $endpoint
  for {set depth 0} {$depth < 500} {incr depth} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      break
    }
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
    if {$driver eq ""} {
      break
    }
    set cell [get_cells -of_objects $driver]
    set master [[sta::sta_to_db_inst $cell] getMaster]
    if {[$master isSequential] || [$master isBlock]} {
      break
    }
    set worst ""
    set worst_slack ""
    foreach input [get_pins -quiet -of_objects $cell -filter "direction == input"] {
      set slack [get_property $input slack_max]
      if {$worst eq "" || $slack < $worst_slack} {
        set worst $input
        set worst_slack $slack
      }
    }
    if {$worst eq ""} {
      break
    }
    set delay 0
    foreach edge [get_timing_edges -from $worst -to $driver] {
      foreach property {delay_max_rise delay_max_fall} {
        set value [get_property $edge $property]
        if {$value > $delay} {
          set delay $value
        }
      }
    }
    lappend stages [list $delay $driver]
    set pin $worst
  }
  return $stages
}

# Setup swaps
# Each round takes every endpoint with less than target ps of setup slack, and on its worst path
# the per_path cells of the largest stage delay that have a faster allowed Vt and at least
# hold_guard ps of hold slack on their output. Registers and the clock network are not swapped
# here. Returns the number of swaps.
proc vt_swap_setup {target rounds per_path hold_guard} {
  set swaps 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set chosen [dict create]
    # The path ends are read out before any other timing query, which may free them.
    set endpoints {}
    foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $target] {
      lappend endpoints [get_property $path endpoint]
    }
    foreach endpoint $endpoints {
      set taken 0
      foreach stage [lsort -real -decreasing -index 0 [vt_worst_path_stages $endpoint]] {
        if {$taken >= $per_path} {
          break
        }
        set pin [lindex $stage 1]
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        if {[dict exists $chosen $name]} {
          incr taken
          continue
        }
        set inst [sta::sta_to_db_inst $cell]
        set master [vt_step $inst 1]
        if {$master eq "" || [get_property $pin slack_min] < $hold_guard} {
          continue
        }
        dict set chosen $name [list $inst $master]
        incr taken
      }
    }
    set count 0
    dict for {name entry} $chosen {
      lassign $entry inst master
      utl::info FLW 975 "Setup round $round: $name [[$inst getMaster] getName] to [$master getName]."
      $inst swapMaster $master
      incr count
    }
    incr swaps $count
    if {$count > 0} {
      vt_annotate
    }
    utl::info FLW 976 [format "Setup round %d: %d endpoints under %.1f ps, %d cells swapped; worst setup slack now %.1f ps." \
      $round [llength $endpoints] $target $count [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]]
    if {$count == 0} {
      break
    }
  }
  return $swaps
}

# the cells of an endpoint's worst hold path, back to the launching register or input port, each
# as its output pin, followed through each cell's input of least hold slack
proc vt_worst_hold_cells {endpoint} {
  set pins {}
  set pin $endpoint
  for {set depth 0} {$depth < 500} {incr depth} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      break
    }
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
    if {$driver eq ""} {
      break
    }
    set cell [get_cells -of_objects $driver]
    set master [[sta::sta_to_db_inst $cell] getMaster]
    if {[$master isSequential] || [$master isBlock]} {
      break
    }
    lappend pins $driver
    set worst ""
    set worst_slack ""
    foreach input [get_pins -quiet -of_objects $cell -filter "direction == input"] {
      set slack [get_property $input slack_min]
      if {$worst eq "" || $slack < $worst_slack} {
        set worst $input
        set worst_slack $slack
      }
    }
    if {$worst eq ""} {
      break
    }
    set pin $worst
  }
  return $pins
}

# Hold swaps on the data path
# Each round takes every endpoint with less than hold_margin ps of hold, and on its worst hold
# path swaps up to per_path cells to a slower Vt, nearest the endpoint first, each only where its
# output keeps setup_guard ps of setup slack. Returns the number of swaps.
proc vt_swap_hold_data {hold_margin rounds per_path setup_guard} {
  set swaps 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set endpoints {}
    foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max $hold_margin] {
      lappend endpoints [get_property $path endpoint]
    }
    set chosen [dict create]
    foreach endpoint $endpoints {
      set taken 0
      foreach pin [vt_worst_hold_cells $endpoint] {
        if {$taken >= $per_path} {
          break
        }
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        if {[dict exists $chosen $name]} {
          incr taken
          continue
        }
        set inst [sta::sta_to_db_inst $cell]
        set master [vt_step $inst -1]
        if {$master eq "" || [get_property $pin slack_max] < $setup_guard} {
          continue
        }
        dict set chosen $name [list $inst $master]
        incr taken
      }
    }
    set count 0
    dict for {name entry} $chosen {
      lassign $entry inst master
      utl::info FLW 996 "Hold round $round: $name [[$inst getMaster] getName] to [$master getName]."
      $inst swapMaster $master
      incr count
    }
    incr swaps $count
    if {$count > 0} {
      vt_annotate
    }
    utl::info FLW 997 [format "Hold round %d: %d endpoints under %.1f ps, %d data cells swapped to a slower Vt; worst hold slack now %.1f ps at SS, %.1f ps at FF." \
      $round [llength $endpoints] $hold_margin $count \
      [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] min]] \
      [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]]
    if {$count == 0} {
      break
    }
  }
  return $swaps
}
