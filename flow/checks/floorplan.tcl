read_db $::env(CHECK_DB)
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

# Every finding is a line "CHECK FAIL name: detail", and the run ends with "CHECK DONE".
proc fail {name detail} {
  global failures
  incr failures
  puts "CHECK FAIL $name: $detail"
}

proc pass {name detail} {
  puts "CHECK PASS $name: $detail"
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

set die [$block getDieArea]
set core [$block getCoreArea]

# A globally placed database is not legal yet: its cells may touch a halo, and only the grid's
# own shapes are traced.
set global_only [info exists ::env(CHECK_GLOBAL)]

# tolerances
set utilisation_target $::env(CORE_UTILIZATION_TARGET)
set utilisation_tolerance 1.0
set placed_utilisation_limit 65.0
set aspect_target $::env(CORE_ASPECT_TARGET)
set aspect_tolerance 0.01
set halo 2.0
set slvt_limit 32.0

# outline
foreach {name box} [list die $die core $core] {
  set ratio [expr {double([$box dx]) / [$box dy]}]
  if {abs($ratio / $aspect_target - 1) > $aspect_tolerance} {
    fail outline "$name is [format %.3f $ratio]:1, target $aspect_target:1 within [expr {100 * $aspect_tolerance}]%"
  } else {
    pass outline "$name [format "%.3f x %.3f um, %.3f:1" [um [$box dx]] [um [$box dy]] $ratio]"
  }
}

# utilisation
# The starting figure is taken from the floorplan database, before taps and repair, and the
# placed figure from this one. Taps and filler cells do not count.
proc utilisation {block} {
  set core [$block getCoreArea]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
}
set placed [utilisation $block]
if {$placed > $placed_utilisation_limit} {
  fail utilisation "placed [format %.1f $placed]%, above $placed_utilisation_limit%"
} else {
  pass utilisation "placed [format %.1f $placed]%"
}
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(CHECK_START_DB)
set start [utilisation [[$start_db getChip] getBlock]]
if {abs($start - $utilisation_target) > $utilisation_tolerance} {
  fail utilisation "starting [format %.1f $start]%, target $utilisation_target% within $utilisation_tolerance points"
} else {
  pass utilisation "starting [format %.1f $start]%"
}
odb::dbDatabase_destroy $start_db

# macros
# Each is fixed, inside the core, on the site grid, R0 or MY, and clear of the others.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fail macros "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    fail macros "$name is oriented [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail macros "$name leaves the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width != 0 || ([$box yMin] - [$core yMin]) % $row_height != 0} {
    fail macros "$name is off the site grid"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      fail macros "$name overlaps [$other getName]"
    }
  }
}

# The macros of each group face each other: the mirrored column lies west of the other.
foreach {unit count} {u_reorder_buffer 4 u_translation_cache 4 u_queue_context 1} {
  set members {}
  foreach inst $macros {
    if {[string match "*$unit*" [$inst getName]]} {
      lappend members $inst
    }
  }
  if {[llength $members] != $count} {
    fail macros "$unit has [llength $members] macros, expected $count"
    continue
  }
  foreach mirrored $members {
    if {[$mirrored getOrient] ne "MY"} {
      continue
    }
    foreach upright $members {
      if {[$upright getOrient] eq "R0" && [[$upright getBBox] yMin] == [[$mirrored getBBox] yMin]
          && [[$upright getBBox] xMin] < [[$mirrored getBBox] xMin]} {
        fail macros "[$mirrored getName] faces away from [$upright getName]"
      }
    }
  }
}
pass macros "[llength $macros] macros checked"

# keep-outs
# Each macro and its halo lie under a placement blockage, and once the cells are legal none of
# them enters a halo. Global placement still lets cells overlap, so it is held to the first only.
set margin [expr {round($halo * $dbu)}]
foreach macro $macros {
  set mbox [$macro getBBox]
  set covered 0
  foreach blockage [$block getBlockages] {
    set bbox [$blockage getBBox]
    if {[$bbox xMin] <= [$mbox xMin] - $margin && [$bbox yMin] <= [$mbox yMin] - $margin
        && [$bbox xMax] >= [$mbox xMax] + $margin && [$bbox yMax] >= [$mbox yMax] + $margin} {
      set covered 1
    }
  }
  if {!$covered} {
    fail keepouts "[$macro getName] has no placement blockage over its $halo um halo"
  }
}
set intruders 0
foreach inst [expr {$global_only ? {} : [$block getInsts]}] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set mbox [$macro getBBox]
    if {[$box xMin] < [$mbox xMax] + $margin && [$mbox xMin] - $margin < [$box xMax]
        && [$box yMin] < [$mbox yMax] + $margin && [$mbox yMin] - $margin < [$box yMax]} {
      incr intruders
      if {$intruders <= 5} {
        fail keepouts "[$inst getName] lies within $halo um of [$macro getName]"
      }
    }
  }
}
if {$intruders == 0} {
  pass keepouts [expr {$global_only ? "every halo blocked" : "every halo blocked and free of cells"}]
}

# pins
# Each interface keeps its edge and its part of the edge. The first pattern that matches a
# pin names its interface.
set width [$die dx]
set height [$die dy]
set pin_rules [list \
  {host_*}      left   [expr {$height / 2}] $height \
  {iommu_*}     left   0 [expr {$height / 2}] \
  {m_axi_ar*}   bottom 0 [expr {0.45 * $width}] \
  {m_axi_r*}    bottom [expr {0.5 * $width}] $width \
  {disp_*}      right  0 $height \
  {clk_*}       top    0 $width \
  {rst_*}       top    0 $width \
  {scan_*}      top    0 $width]
set misplaced 0
set counted 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set rule ""
  foreach {pattern side low high} $pin_rules {
    if {[string match $pattern $name]} {
      set rule [list $side $low $high]
      break
    }
  }
  incr counted
  if {$rule eq ""} {
    incr misplaced
    if {$misplaced <= 5} {
      fail pins "$name belongs to no interface"
    }
    continue
  }
  lassign $rule side low high
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  switch $side {
    left   { set ok [expr {[$box xMin] == [$die xMin] && $y >= $low && $y <= $high}] }
    right  { set ok [expr {[$box xMax] == [$die xMax] && $y >= $low && $y <= $high}] }
    bottom { set ok [expr {[$box yMin] == [$die yMin] && $x >= $low && $x <= $high}] }
    top    { set ok [expr {[$box yMax] == [$die yMax] && $x >= $low && $x <= $high}] }
  }
  if {!$ok} {
    incr misplaced
    if {$misplaced <= 5} {
      fail pins "$name is not on the $side edge between [format %.1f [um $low]] and [format %.1f [um $high]] um"
    }
  }
}
if {$misplaced == 0} {
  pass pins "$counted signal pins on their edges"
}

# scan chains
# Each chain is followed from scan_in through the scan flip-flops' SI and QN, across buffers
# and inverters, to scan_out.
source $::env(FLOW_DIR)/scripts/scan_trace.tcl

# The scan inputs and output ports a net reaches through buffers and inverters.
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach term [$net getITerms] {
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      set pin [[$term getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found [list register $inst]
      } elseif {[regexp {^(BUF|INV|HB)} $master] && $pin eq "A"} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend nets $out
        }
      }
    }
  }
  return $found
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set scan_flops $inst [clock_root [$inst findITerm CLK]]
  }
}
set chained {}
set chains 16
for {set chain 0} {$chain < $chains} {incr chain} {
  set in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$in_net eq "NULL"} {
    fail chains "scan_in\[$chain\] drives nothing"
    continue
  }
  set net $in_net
  set members {}
  set domains {}
  set end ""
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      fail chains "chain $chain forks or stops after [llength $members] flip-flops ([llength $loads] scan loads)"
      break
    }
    lassign [lindex $loads 0] kind object
    if {$kind eq "port"} {
      set end $object
      break
    }
    if {[dict exists $chained $object]} {
      fail chains "chain $chain loops at [$object getName]"
      break
    }
    dict set chained $object $chain
    lappend members $object
    dict set domains [dict get $scan_flops $object] 1
    set net [[$object findITerm QN] getNet]
  }
  if {$end eq ""} {
    continue
  }
  if {$end ne "scan_out\[$chain\]"} {
    fail chains "chain $chain ends at $end"
  }
  if {[dict size $domains] != 1} {
    fail chains "chain $chain mixes clocks [dict keys $domains]"
  }
  set last [lindex $members end]
  if {[crossing_stage $last $scan_flops]} {
    fail chains "chain $chain ends on the synchroniser first stage [$last getName]"
  }
  puts "CHECK INFO chains: chain $chain, [llength $members] flip-flops on [dict keys $domains]"
}
set unchained [expr {[dict size $scan_flops] - [dict size $chained]}]
if {$unchained > 0} {
  fail chains "$unchained scan flip-flops are on no chain"
}
if {[dict size $chained] == [dict size $scan_flops] && [dict size $scan_flops] > 0} {
  pass chains "[dict size $scan_flops] scan flip-flops on $chains chains"
}

# routing layers
# Signals route on M2 to M7, and the supply mesh tops out in M8 and M9 with its pins on M9.
if {$::env(MIN_ROUTING_LAYER) ne "M2" || $::env(MAX_ROUTING_LAYER) ne "M7"} {
  fail layers "signal layers are $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
}
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      dict incr supply_layers $layer
      if {$layer in {M6 M7} && min([$box getDX], [$box getDY]) > [[$tech findLayer $layer] getWidth] * 5} {
        fail layers "a $layer supply strap on [$net getName]"
      }
    }
  }
}
foreach layer {M8 M9} {
  if {![dict exists $supply_layers $layer]} {
    fail layers "no supply straps on $layer"
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M9"} {
          fail layers "supply pin [$bterm getName] on [[$box getTechLayer] getName]"
        }
      }
    }
  }
}
pass layers "supply shapes on [lsort [dict keys $supply_layers]]"

# M7 reservation
# Every third M7 track is covered by an obstruction from the bottom to the top of the die.
set m7 [$tech findLayer M7]
set covered {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7 && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
    dict set covered [expr {([$box xMin] + [$box xMax]) / 2}] 1
  }
}
set tracks [[$block findTrackGrid $m7] getGridX]
set missing 0
set index 0
foreach x $tracks {
  if {$index % 3 == 0 && ![dict exists $covered $x]} {
    incr missing
  }
  incr index
}
if {$missing > 0 || [llength $tracks] == 0} {
  fail reservation "$missing of [expr {([llength $tracks] + 2) / 3}] reserved M7 tracks are open"
} else {
  pass reservation "[dict size $covered] of [llength $tracks] M7 tracks reserved"
}

# supplies
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      incr unconnected
      if {$unconnected <= 5} {
        fail supplies "[$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
      }
    }
  }
}
# Before detailed placement the cells sit off the rows, so only the grid itself is traced.
set grid_options [expr {$global_only ? "-floorplanning" : ""}]
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_options} message]} {
    fail supplies "check_power_grid on $net: $message"
  }
}
if {$unconnected == 0} {
  pass supplies "every supply pin on VDD or VSS"
}

# threshold flavours
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match *_ASAP7_75t_* $name] && ![regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    incr cells
    if {[string match *_ASAP7_75t_SL $name]} {
      incr slvt
    }
  }
}
set share [expr {$cells ? 100.0 * $slvt / $cells : 0}]
if {$share > $slvt_limit} {
  fail flavours "SLVT is [format %.1f $share]% of $cells cells, above $slvt_limit%"
} else {
  pass flavours "SLVT [format %.1f $share]% of $cells cells"
}

puts "CHECK DONE $failures failures"
