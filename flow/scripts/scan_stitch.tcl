set block [ord::get_db_block]
set chains 16

source $::env(FLOW_DIR)/scripts/scan_trace.tcl

# scan flip-flops by domain
set domains [dict create clk_core {} clk_host {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $domains $root]} {
    utl::error FLW 940 "[$inst getName] is clocked from '$root', not from clk_core or clk_host."
  }
  dict lappend domains $root $inst
}

# synchroniser first stages
set domain_of {}
dict for {root insts} $domains {
  foreach inst $insts {
    dict set domain_of $inst $root
  }
}
set first_stages {}
foreach inst [dict keys $domain_of] {
  if {[crossing_stage $inst $domain_of]} {
    dict set first_stages $inst 1
  }
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# One chain's order: down the west half of its flip-flops and back up the east half, so that
# both ends lie near the north edge, where the scan pins are.
proc chain_order {insts} {
  set placed {}
  foreach inst $insts {
    lappend placed [list $inst {*}[location $inst]]
  }
  set placed [lsort -integer -index 1 $placed]
  set half [expr {[llength $placed] / 2}]
  set west [lsort -integer -decreasing -index 2 [lrange $placed 0 [expr {$half - 1}]]]
  set east [lsort -integer -index 2 [lrange $placed $half end]]
  set order {}
  foreach entry [concat $west $east] {
    lappend order [lindex $entry 0]
  }
  return $order
}

# chains
# Chain 0 holds every clk_host flip-flop. The clk_core flip-flops are split by x into the other
# fifteen chains, of equal length, from west to east.
set assignments [list [dict get $domains clk_host]]
set core_placed {}
foreach inst [dict get $domains clk_core] {
  lappend core_placed [list $inst {*}[location $inst]]
}
set core_placed [lsort -integer -index 1 $core_placed]
set core_chains [expr {$chains - 1}]
set total [llength $core_placed]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last [expr {($chain + 1) * $total / $core_chains - 1}]
  set members {}
  foreach entry [lrange $core_placed $first $last] {
    lappend members [lindex $entry 0]
  }
  lappend assignments $members
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# stitch
# The scan output port moves from its tie cell onto the last flip-flop's output net. A chain
# never ends on a synchroniser's first stage: such a flip-flop trades places with the one before.
for {set chain 0} {$chain < $chains} {incr chain} {
  set order [chain_order [lindex $assignments $chain]]
  set length [llength $order]
  if {$length < 2} {
    utl::error FLW 941 "Scan chain $chain has $length flip-flops."
  }
  set position [expr {$length - 1}]
  while {[dict exists $first_stages [lindex $order $position]]} {
    incr position -1
  }
  if {$position != $length - 1} {
    set order [concat [lreplace $order $position $position] [list [lindex $order $position]]]
  }

  set previous [port_net "scan_in\[$chain\]"]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$out_port getNet]
  $out_port disconnect
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] + [llength [$tie_net getBTerms]] <= 1} {
    foreach term [$tie_net getITerms] {
      odb::dbInst_destroy [$term getInst]
    }
    odb::dbNet_destroy $tie_net
  }
  $out_port connect $previous
  utl::info FLW 942 "Scan chain $chain: $length flip-flops, [[lindex $order 0] getName] to [[lindex $order end] getName]."
}
utl::info FLW 943 "[dict size $first_stages] flip-flops behind a crossing kept off the chain ends."
