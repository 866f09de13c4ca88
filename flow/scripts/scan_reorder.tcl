# scan order after the tree
# A chain that shifts from an early-clocked flip-flop into a late-clocked neighbour needs hold
# buffers on the scan input. Each chain keeps its flip-flops and its ends, and within every run
# of scan_window neighbours the flip-flops are put in order of falling clock arrival, so that
# only the joins between runs can shift into a later clock.
set block [ord::get_db_block]
set scan_window 24

proc scan_successor {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach term [$net getITerms] {
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$term getMTerm] getName] eq "SI"} {
        lappend found $term
      } elseif {[regexp {^(BUF|INV|HB)} $master] && [$term isInputSignal]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend nets $out
        }
      }
    }
  }
  return $found
}

set reordered 0
set released {}
for {set chain 0} {$chain < 16} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set members {}
  while {1} {
    set next [scan_successor $net]
    if {[llength $next] != 1} {
      break
    }
    set flop [[lindex $next 0] getInst]
    lappend members [list $flop [[lindex $next 0] getNet]]
    set net [[$flop findITerm QN] getNet]
  }
  if {[llength $members] < 2} {
    utl::error FLW 960 "Scan chain $chain could not be traced after the tree."
  }

  # the first flip-flop keeps its scan input and the last one its place before scan_out
  set first_net [lindex $members 0 1]
  set last [lindex $members end]
  set order {}
  set body [lrange $members 0 end-1]
  for {set start 0} {$start < [llength $body]} {incr start $scan_window} {
    set window {}
    foreach entry [lrange $body $start [expr {$start + $scan_window - 1}]] {
      set flop [lindex $entry 0]
      set arrival [get_property [get_pins "[$flop getName]/CLK"] arrival_min_rise]
      lappend window [list $flop $arrival]
    }
    foreach entry [lsort -real -decreasing -index 1 $window] {
      lappend order [lindex $entry 0]
    }
  }
  lappend order [lindex $last 0]

  set previous $first_net
  foreach flop $order {
    set scan_input [$flop findITerm SI]
    if {[$scan_input getNet] ne $previous} {
      lappend released [$scan_input getNet]
      $scan_input disconnect
      $scan_input connect $previous
      incr reordered
    }
    set previous [[$flop findITerm QN] getNet]
  }
}

# buffers and inverters left driving nothing
# Only the nets that lost a scan input are followed back, so the tree's dummy loads stay.
set removed 0
while {[llength $released]} {
  set released [lassign $released net]
  if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver [lindex [$net getITerms] 0]
  set inst [$driver getInst]
  if {![$driver isOutputSignal] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  if {$input ne "NULL"} {
    lappend released $input
  }
  incr removed
}
utl::info FLW 961 "Reconnected $reordered scan inputs, removed $removed scan buffers."
