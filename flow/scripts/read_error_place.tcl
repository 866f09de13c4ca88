source $::env(SCRIPTS_DIR)/load.tcl
load_design 8_1_netlist.odb 7_start.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

proc is_fill {inst} {
  expr {[lsearch -exact $::env(FILL_CELLS) [[$inst getMaster] getName]] >= 0}
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# the patch's cells, which the netlist stage left unplaced
set added {}
set start_cells 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
    lappend added $inst
  } elseif {![is_fill $inst]} {
    incr start_cells
  }
}
utl::info FLW 1120 "[llength $added] cells of the patch to place among $start_cells placed cells."

# first places
# A cell starts at the mean of the pins that it shares a net with: pins of placed cells and
# ports, and the current places of other new cells, over a few rounds. Clock, reset and scan
# enable nets, and nets of more than 40 pins, pull nothing.
set place [dict create]
foreach inst $added {
  dict set place [$inst getName] ""
}
proc pull_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[[$iterm getMTerm] getName] in {CLK SE SI} || [llength [$net getITerms]] > 40} {
      continue
    }
    lappend nets $net
  }
  return $nets
}
for {set round 0} {$round < 6} {incr round} {
  foreach inst $added {
    set sx 0
    set sy 0
    set count 0
    foreach net [pull_nets $inst] {
      foreach iterm [$net getITerms] {
        set other [$iterm getInst]
        if {$other eq $inst} {
          continue
        }
        if {[dict exists $place [$other getName]]} {
          set xy [dict get $place [$other getName]]
          if {$xy eq ""} {
            continue
          }
        } else {
          set xy [center $other]
        }
        incr sx [lindex $xy 0]
        incr sy [lindex $xy 1]
        incr count
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        incr sx [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sy [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
    if {$count > 0} {
      dict set place [$inst getName] [list [expr {$sx / $count}] [expr {$sy / $count}]]
    }
  }
}
set core [$block getCoreArea]
foreach inst $added {
  set xy [dict get $place [$inst getName]]
  if {$xy eq ""} {
    utl::error FLW 1121 "[$inst getName] shares no net with a placed cell."
  }
  lassign $xy x y
  set x [expr {max([$core xMin], min([$core xMax] - [[$inst getMaster] getWidth], $x))}]
  set y [expr {max([$core yMin], min([$core yMax] - [[$inst getMaster] getHeight], $y))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# fill cells make way: every fill cell is taken out, the patch is legalized with every other
# cell locked, and the block is filled again at the end of the ECO
set fill_removed 0
foreach inst [$block getInsts] {
  if {[is_fill $inst]} {
    odb::dbInst_destroy $inst
    incr fill_removed
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set before [dict create]
foreach inst $added {
  dict set before [$inst getName] [$inst getLocation]
}
# spreading
# Legalized from their first places alone, the patch's cells filled every free site north of the
# reorder buffer's middle macro pair: 5 x 5 um bins there reached 97% of their area in cells, and
# a global routing of the patch's own new nets, with no other net counted, still overflowed 517
# gcells and took almost ten minutes (run 108's placement). The patch is therefore spread by the
# global placer with every other cell locked, to a target density of READ_ERROR_SPREAD_DENSITY of
# each bin's free area, before it is legalized.
global_placement -skip_initial_place -skip_io -density $::env(READ_ERROR_SPREAD_DENSITY) \
  -overflow $::env(READ_ERROR_SPREAD_OVERFLOW)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set total 0
set farthest 0
foreach inst $added {
  lassign [dict get $before [$inst getName]] x0 y0
  lassign [$inst getLocation] x1 y1
  set move [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set total [expr {$total + $move}]
  set farthest [expr {max($farthest, $move)}]
}
utl::info FLW 1122 [format "Patch placed: %d fill cells taken out, spreading and legalization moved the patch's cells %.1f um on average and %.1f um at most from their first places." \
  $fill_removed [expr {double($total) / [llength $added] / $units}] [expr {double($farthest) / $units}]]

# clocks
# A clock net's source is the clock gate or port that its tree starts from, through buffers and
# inverters; copies of one gate count as one source. A new flip-flop takes the clock net of the
# nearest existing flip-flop whose clock has the same source as the net that the netlist stage
# gave it.
proc clock_source {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      return port:[$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      utl::error FLW 1123 "Clock net [$net getName] has no driver."
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return gate:[regsub {_[0-9]+$} [$driver getName] {}]
    }
    if {![regexp {^(BUF|CKINV|INV|HB)} $master]} {
      utl::error FLW 1124 "Clock net [$net getName] is driven by [$driver getName] ($master)."
    }
    set net [[$driver findITerm A] getNet]
  }
}

set source_of [dict create]
proc net_source {net} {
  set name [$net getName]
  if {![dict exists $::source_of $name]} {
    dict set ::source_of $name [clock_source $net]
  }
  dict get $::source_of $name
}

set sinks [dict create]
set new_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[lsearch -exact $added $inst] >= 0} {
    lappend new_flops $inst
  } else {
    dict lappend sinks [net_source [[$inst findITerm CLK] getNet]] $inst
  }
}
set losing [dict create]
set moved_clocks 0
foreach inst $new_flops {
  set source [net_source [[$inst findITerm CLK] getNet]]
  if {![dict exists $sinks $source]} {
    utl::error FLW 1125 "No existing flip-flop is clocked from $source, the clock of [$inst getName]."
  }
  lassign [center $inst] x y
  set best ""
  set best_distance 0
  foreach other [dict get $sinks $source] {
    lassign [center $other] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  set clock [[$best findITerm CLK] getNet]
  if {$clock ne [[$inst findITerm CLK] getNet]} {
    dict set losing [[[$inst findITerm CLK] getNet] getName] 1
    [$inst findITerm CLK] disconnect
    [$inst findITerm CLK] connect $clock
    incr moved_clocks
  }
}
# scan enable
# A new flip-flop takes the scan enable net of its clock's nearest flip-flop, a leaf of the
# scan enable's buffer tree, in place of the port's own net.
foreach inst $new_flops {
  set clock [[$inst findITerm CLK] getNet]
  lassign [center $inst] x y
  set best ""
  set best_distance 0
  foreach iterm [$clock getITerms] {
    set other [$iterm getInst]
    if {$other eq $inst || [lsearch -exact $added $other] >= 0 || [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    lassign [center $other] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 1132 "[$inst getName] has no existing flip-flop on its clock net."
  }
  dict set losing [[[$inst findITerm SE] getNet] getName] 1
  [$inst findITerm SE] disconnect
  [$inst findITerm SE] connect [[$best findITerm SE] getNet]
}
utl::info FLW 1126 "Clocks: [llength $new_flops] new flip-flops on the leaf nets of their nearest flip-flops of the same clock ($moved_clocks moved from the netlist stage's net)."

# scan chains
# The chains are traced from their scan inputs. Each new flip-flop joins the chain of the
# nearest existing flip-flop whose chain has room, right after it; the room keeps the 15 clk_core
# chains within a few bits of each other, and the clk_host chain takes none.
proc scan_next {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master] && $pin eq "A"} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

# a scan input, or a buffer or inverter on the way to scan inputs only (hold buffers of the chains)
proc scan_only {iterm} {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    return 1
  }
  if {![regexp {^(BUF|HB|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
    return 0
  }
  foreach load [[[[$iterm getInst] findITerm Y] getNet] getITerms] {
    if {![$load isOutputSignal] && ![scan_only $load]} {
      return 0
    }
  }
  return 1
}

proc scan_successors {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[scan_only $iterm]} {
      lappend found $iterm
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
      lappend found {*}[scan_successors [[[$iterm getInst] findITerm Y] getNet]]
    }
  }
  return $found
}

set chain_of [dict create]
set lengths [dict create]
for {set chain 0} {$chain < 16} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  while {1} {
    set next [scan_next $net]
    if {[llength $next] != 1} {
      utl::error FLW 1127 "Scan chain $chain forks or stops after $length flip-flops."
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      break
    }
    dict set chain_of [$object getName] $chain
    incr length
    set net [[$object findITerm QN] getNet]
  }
  dict set lengths $chain $length
}
set host_chain [dict get $chain_of [lindex [lsearch -all -inline -glob [dict keys $chain_of] u_host_link*] 0]]
set core_total 0
dict for {chain length} $lengths {
  if {$chain != $host_chain} {
    incr core_total $length
  }
}
# Each clk_core chain may reach room_limit - 1 flip-flops, and as many chains as the remainder
# needs one more.
set room_limit [expr {($core_total + [llength $new_flops] + 14) / 15}]
set long_chains [expr {($core_total + [llength $new_flops]) - 15 * ($room_limit - 1)}]
set candidates {}
dict for {name chain} $chain_of {
  if {$chain != $host_chain} {
    lappend candidates [$block findInst $name]
  }
}
set joins [dict create]
set stitched 0
foreach inst $new_flops {
  lassign [center $inst] x y
  set order {}
  foreach other $candidates {
    lassign [center $other] ox oy
    lappend order [list [expr {abs($ox - $x) + abs($oy - $y)}] $other]
  }
  set placed 0
  foreach item [lsort -integer -index 0 $order] {
    set other [lindex $item 1]
    set chain [dict get $chain_of [$other getName]]
    set length [dict get $lengths $chain]
    if {$length >= $room_limit || $length == $room_limit - 1 && $long_chains == 0} {
      continue
    }
    if {$length == $room_limit - 1} {
      incr long_chains -1
    }
    # after the existing flip-flop and any new ones already behind it
    set last $other
    while {[dict exists $joins [$last getName]]} {
      set last [dict get $joins [$last getName]]
    }
    # The next scan input moves behind the new flip-flop, with the hold buffers on the way to it
    # where they serve the chain alone; where they drive functional loads as well, the scan
    # input itself moves.
    set out [[$last findITerm QN] getNet]
    set next_loads [scan_successors $out]
    set new_out [[$inst findITerm QN] getNet]
    foreach iterm $next_loads {
      dict set losing [$out getName] 1
      $iterm disconnect
      $iterm connect $new_out
    }
    foreach bterm [$out getBTerms] {
      utl::error FLW 1128 "Scan output [$bterm getName] is on the net of [$last getName]'s output."
    }
    [$inst findITerm SI] connect $out
    dict set joins [$last getName] $inst
    dict set chain_of [$inst getName] $chain
    dict incr lengths $chain
    incr stitched
    set placed 1
    break
  }
  if {!$placed} {
    utl::error FLW 1129 "No chain has room for [$inst getName]."
  }
}
dict for {chain length} $lengths {
  utl::info FLW 1130 "Scan chain $chain: $length flip-flops"
}
utl::info FLW 1131 "Scan: $stitched new flip-flops stitched, chain $host_chain (clk_host) unchanged, clk_core chains of at most $room_limit flip-flops."

global_connect

set file [open $::env(RESULTS_DIR)/8_2_place.cells w]
foreach inst $added {
  puts $file [$inst getName]
}
close $file
set file [open $::env(RESULTS_DIR)/8_2_place.nets w]
puts $file [join [dict keys $losing] \n]
close $file
write_db $::env(RESULTS_DIR)/8_2_place.odb
