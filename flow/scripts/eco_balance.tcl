# Port clock balance on the routed database
# The port budgets count from the mean clock arrival of all registers (flow/constraints/func.sdc),
# so a port register clocked far from that mean spends its port's budget. On the rebuild after
# the RTL mends (run 117) the dispatch registers behind the parser's output gate copies were
# clocked up to 80.5 ps before the mean at SS, against 57.1 ps allowed: the tree builder balances
# gated branches only coarsely, and those copies' subtrees came out shallow. Two address
# registers on one long leaf were as far after it.
# Here, with the routed wires extracted (eco_extract.tcl):
# - a clock gate whose port registers are on average more than ECO_PORT_SKEW_TARGET ps before
#   the mean at the slow corner (the arrivals of the SDC's port budgets) gets delay buffers on its output, one at a time, until the
#   earliest of them is within that target, up to ECO_PORT_DELAY_BUFFERS;
# - the clock leaf of a port register more than ECO_PORT_SKEW_TARGET ps after the mean goes to
#   a faster Vt (vt_swap.tcl), or the nearest buffer above it that can;
# - an endpoint left with less than ECO_HOLD_BUFFER_MARGIN ps of hold gets a buffer at its pin.
# The new buffers are placed with every other cell locked, their nets are routed in windows of
# their own (eco_patch.tcl), and the database is written as 5_2_balance.odb for the repair stage.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
source $::env(FLOW_DIR)/scripts/vt_swap.tcl
source $::env(FLOW_DIR)/scripts/eco_patch.tcl
set ::vt_spef $::env(RESULTS_DIR)/5_2_route.spef
vt_annotate
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_dont_use $::env(DONT_USE_CELLS)
set units [$block getDbUnitsPerMicron]

# the clock port and the nearest clock gate above a clock net, through buffers, inverters and
# the gates' clock inputs
proc trace_clock_net {net} {
  set name [$net getName]
  if {[info exists ::clock_trace($name)]} {
    return $::clock_trace($name)
  }
  set result [list "" ""]
  foreach bterm [$net getBTerms] {
    set result [list [$bterm getName] ""]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set input ""
    if {[string match ICG* $master]} {
      set input [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      foreach term [$inst getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
          set input $term
        }
      }
    }
    if {$input ne "" && [$input getNet] ne "NULL"} {
      lassign [trace_clock_net [$input getNet]] port gate
      if {[string match ICG* $master]} {
        set gate [$inst getName]
      }
      set result [list $port $gate]
    }
  }
  set ::clock_trace($name) $result
  return $result
}

# every register clock pin of the clock port: {db iterm, sta pin, gate}
proc clock_registers {port} {
  array unset ::clock_trace
  set found {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    lassign [trace_clock_net [$iterm getNet]] root gate
    if {$root eq $port} {
      lappend found [list $iterm $pin $gate]
    }
  }
  return $found
}

# the data ports, without clocks, resets and the scan enable
# The scan chains' inputs and outputs stay: the functional mode gives them port budgets, so the
# chains' first and last registers are port registers too.
proc data_ports {direction} {
  set found {}
  foreach port [expr {$direction eq "in" ? [all_inputs] : [all_outputs]}] {
    if {![regexp {^(clk_|rst_|scan_en$)} [get_full_name $port]]} {
      lappend found $port
    }
  }
  return $found
}

# the registers on paths from the data inputs or to the data outputs, by database name (the
# timer's names escape the brackets)
# The outputs' registers are found through the netlist, because the timer gives one path for
# each output.
proc port_registers {} {
  set found [dict create]
  foreach path [find_timing_paths -from [data_ports in] -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    dict set found [[sta::sta_to_db_inst [get_cells -of_objects [get_property $path endpoint]]] getName] 1
  }
  set block [ord::get_db_block]
  set nets {}
  foreach port [data_ports out] {
    lappend nets [[$block findBTerm [get_full_name $port]] getNet]
  }
  set seen [dict create]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock]} {
        dict set found [$inst getName] 1
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend nets [$input getNet]
        }
      }
    }
  }
  return $found
}

# {mean, {{offset name gate pin} ...}} of the port registers against all registers' mean, in ps
# at the slow corner
# The arrivals are those of the SDC's port budgets (at_mean_arrival), midway between early and
# late, over every register of the clock.
proc port_offsets {registers ports} {
  lassign [::clock_arrival::measure clk_core] name pins means
  set corner slow
  if {![dict exists $means $corner]} {
    utl::error FLW 947 "No clock arrivals at the slow corner; the corners measured are [dict keys $means]."
  }
  set mean [expr {[dict get $means $corner] * 1e12}]
  set offsets {}
  foreach entry $registers {
    lassign $entry iterm pin gate
    set name [[$iterm getInst] getName]
    if {[dict exists $ports $name] && [dict exists $pins $pin $corner]} {
      lappend offsets [list [expr {[dict get $pins $pin $corner] * 1e12 - $mean}] $name $gate $pin]
    }
  }
  return [list $mean $offsets]
}

proc report_offsets {stage mean offsets target} {
  set sorted [lsort -real -index 0 $offsets]
  set over 0
  foreach entry $sorted {
    if {abs([lindex $entry 0]) > $target} {
      incr over
    }
  }
  utl::info FLW 940 [format "%s: %d port registers, mean of all registers %.1f ps at SS; earliest %s %+.1f ps, latest %s %+.1f ps; %d more than %.0f ps from the mean." \
    $stage [llength $sorted] $mean [lindex $sorted 0 1] [lindex $sorted 0 0] [lindex $sorted end 1] \
    [lindex $sorted end 0] $over $target]
}

# The new nets have no extracted wires: they take placement estimates, and every other net its
# extracted parasitics again.
proc annotate {} {
  estimate_parasitics -placement
  vt_annotate
}

set target $::env(ECO_PORT_SKEW_TARGET)
set ports [port_registers]
set registers [clock_registers clk_core]
lassign [port_offsets $registers $ports] mean offsets
report_offsets "Before the balance" $mean $offsets $target

# late port registers: a faster clock leaf, up to ECO_SWAP_ROUNDS rounds
# The swaps come before incremental global routing is opened, which would take a swapped cell's
# nets as changed and drop their wires.
set leaf_swaps 0
for {set round 1} {$round <= $::env(ECO_SWAP_ROUNDS)} {incr round} {
  set chosen [dict create]
  foreach entry $offsets {
    lassign $entry offset name gate pin
    if {$offset <= $target} {
      continue
    }
    set leaf [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    if {$leaf eq ""} {
      continue
    }
    set cell [get_cells -of_objects $leaf]
    if {[vt_step [sta::sta_to_db_inst $cell] 1] eq ""} {
      set cell [vt_clock_parent $cell 4]
    }
    if {$cell ne ""} {
      dict set chosen [get_full_name $cell] [list $cell $name $offset]
    }
  }
  if {[dict size $chosen] == 0} {
    break
  }
  dict for {cell_name entry} $chosen {
    lassign $entry cell name offset
    set db_inst [sta::sta_to_db_inst $cell]
    set master [vt_step $db_inst 1]
    utl::info FLW 942 [format "Round %d: %s is %+.1f ps from the mean; clock buffer %s %s to %s." \
      $round $name $offset $cell_name [[$db_inst getMaster] getName] [$master getName]]
    $db_inst swapMaster $master
    incr leaf_swaps
  }
  vt_annotate
  lassign [port_offsets $registers $ports] mean offsets
}

# early gates
set before [eco_masters]
global_route -start_incremental
set gates [dict create]
foreach entry $offsets {
  lassign $entry offset name gate
  if {$gate ne ""} {
    dict lappend gates $gate $offset
  }
}
set delay_buffers 0
set delay_master $::env(ECO_PORT_DELAY_CELL)
dict for {gate values} $gates {
  set average [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set earliest [tcl::mathfunc::min {*}$values]
  if {$average >= -$target} {
    continue
  }
  set inst [$block findInst $gate]
  lassign [$inst getLocation] x y
  # a load of the gate's output, whose net is the one below the buffers inserted so far
  set load ""
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set load $iterm
      break
    }
  }
  for {set count 1} {$count <= $::env(ECO_PORT_DELAY_BUFFERS) && $earliest < -$target} {incr count} {
    incr delay_buffers
    insert_buffer -net [[$load getNet] getName] -buffer_cell $delay_master \
      -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
      -buffer_name port_delay_$delay_buffers -net_name port_delay_net_$delay_buffers
    annotate
    lassign [port_offsets $registers $ports] mean offsets
    set values {}
    foreach entry $offsets {
      if {[lindex $entry 2] eq $gate} {
        lappend values [lindex $entry 0]
      }
    }
    set average [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set earliest [tcl::mathfunc::min {*}$values]
    utl::info FLW 941 [format "Gate %s: delay buffer %d on its output; its %d port registers now %+.1f ps from the mean on average, the earliest %+.1f ps." \
      $gate $count [llength $values] $average $earliest]
  }
}
report_offsets "After the balance" $mean $offsets $target

# hold buffers
# A later clock on a gate's registers takes hold from the paths into them. Each endpoint under
# ECO_HOLD_BUFFER_MARGIN ps of hold at either corner, with ECO_HOLD_SETUP_GUARD ps of setup, gets
# a buffer of ECO_HOLD_BUFFER_CELL at its pin, up to three in series. A scan input fed straight
# from a register is among them: its path has no data cell for the repair stage's Vt swaps to
# slow (run 117 missed hold by 1.0 ps at FF on one).
set hold_buffers 0
set hold_master $::env(ECO_HOLD_BUFFER_CELL)
for {set round 1} {$round <= 3} {incr round} {
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 \
      -slack_max $::env(ECO_HOLD_BUFFER_MARGIN)] {
    lappend endpoints [list [get_property $path endpoint] [get_property $path slack]]
  }
  set count 0
  foreach entry $endpoints {
    lassign $entry endpoint slack
    set name [get_full_name $endpoint]
    if {[string first / $name] < 0} {
      continue
    }
    set setup [get_property $endpoint slack_max]
    if {$setup < $::env(ECO_HOLD_SETUP_GUARD)} {
      utl::warn FLW 946 [format "%s has %.1f ps of hold but only %.1f ps of setup, and gets no hold buffer." \
        $name $slack $setup]
      continue
    }
    set net [get_nets -of_objects $endpoint]
    set iterm [sta::sta_to_db_pin $endpoint]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
    incr hold_buffers
    insert_buffer -net [get_full_name $net] -load_pins [list $endpoint] -buffer_cell $hold_master \
      -location [list $x $y] -buffer_name eco_hold_$hold_buffers -net_name eco_hold_net_$hold_buffers
    utl::info FLW 943 [format "Round %d: %s had %.1f ps of hold; hold buffer %d on it." $round $name $slack $hold_buffers]
    incr count
  }
  if {$count == 0} {
    break
  }
  annotate
}
vt_report_slack "After the balance and its hold buffers, with estimates for the new nets"

utl::info FLW 944 "$delay_buffers delay buffers on clock gates, $leaf_swaps clock buffers to a faster Vt, $hold_buffers hold buffers."
if {$delay_buffers + $hold_buffers > 0} {
  set changed [eco_place_changed $before]
  # The new clock nets are short and are routed without the trunk's non-default rule, which the
  # windows' copy of the wires does not carry.
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
      }
    }
  }
  set nets [eco_changed_nets $changed]
  set left [eco_route_windows $nets 5_2_eco_balance]
  if {$left > 0} {
    utl::warn FLW 945 "$left nets of the balance are left in violation or open."
  }
  # The windows' router does not check corner spacing against the held wires: run 121's
  # sign-off routing check found 9 such markers on M2 and M3 beside the balance's nets.
  eco_check_windows $nets 5_2_eco_balance $::env(ECO_CHECK_GCELLS) $::env(ECO_CHECK_KEEPOUT)
} else {
  global_route -end_incremental
}
orfs_write_db $::env(RESULTS_DIR)/5_2_balance.odb
