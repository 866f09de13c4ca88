# clock gate split
# A gate whose registers spread over much of the block gets a deep subtree, and its clock pin
# then sits that much ahead of the registers that compute its enable. Such a gate is copied so
# that each copy clocks one compact group of at most clock_gate_sinks registers, found by halving
# the group across its longer side, and each copy sits at its group's centre.
set block [ord::get_db_block]
set clock_gate_sinks 80

proc centre {term} {
  set box [[$term getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc halve {terms limit} {
  if {[llength $terms] <= $limit} {
    return [list $terms]
  }
  set points {}
  foreach term $terms {
    lappend points [list $term {*}[centre $term]]
  }
  set xs [lsort -integer [lmap point $points {lindex $point 1}]]
  set ys [lsort -integer [lmap point $points {lindex $point 2}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set points [lsort -integer -index $axis $points]
  set half [expr {[llength $points] / 2}]
  set first [lmap point [lrange $points 0 [expr {$half - 1}]] {lindex $point 0}]
  set second [lmap point [lrange $points $half end] {lindex $point 0}]
  return [concat [halve $first $limit] [halve $second $limit]]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

set copies 0
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach term [$gated getITerms] {
    if {[$term isInputSignal]} {
      lappend sinks $term
    }
  }
  if {[llength $sinks] <= $clock_gate_sinks} {
    continue
  }
  set groups [halve $sinks $clock_gate_sinks]
  set index 0
  foreach group $groups {
    set x 0
    set y 0
    foreach term $group {
      lassign [centre $term] term_x term_y
      incr x $term_x
      incr y $term_y
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    if {$index == 0} {
      $gate setLocation $x $y
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$index"]
      set net [odb::dbNet_create $block "[$gated getName]_$index"]
      $net setSigType CLOCK
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$copy findITerm GCLK] connect $net
      foreach term $group {
        $term disconnect
        $term connect $net
      }
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      incr copies
    }
    incr index
  }
  utl::info FLW 955 "[$gate getName]: [llength $sinks] registers in [llength $groups] groups."
}
utl::info FLW 956 "Added $copies clock gate copies."
