read_db $::env(SCAN_DB)
set block [ord::get_db_block]
set chains 16

# chain lengths from the stitch step's report
set expected {}
set report [open $::env(SCAN_REPORT)]
while {[gets $report line] >= 0} {
  if {[regexp {Scan chain (\d+): (\d+) flip-flops} $line -> chain length]} {
    dict set expected $chain $length
  }
}
close $report

# The scan flip-flops and scan outputs that a net reaches through buffers and inverters, each
# with the polarity of its path.
proc scan_loads {net} {
  set found {}
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net invert
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list [$bterm getName] $invert]
      }
    }
    foreach term [$net getITerms] {
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      set pin [[$term getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found [list $inst $invert]
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master] && $pin eq "A"} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend queue [list $out [expr {$invert ^ [string match *INV* $master]}]]
        }
      }
    }
  }
  return $found
}

# trace
# A chain inverts once per scan flip-flop, which has only QN, and once per inverter.
set failures 0
set table [open $::env(SCAN_CHAINS) w]
for {set chain 0} {$chain < $chains} {incr chain} {
  if {![dict exists $expected $chain]} {
    puts "SCAN FAIL chain $chain: not in the stitch report $::env(SCAN_REPORT)"
    incr failures
    continue
  }
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set invert 0
  while {1} {
    set loads [expr {$net eq "NULL" ? {} : [scan_loads $net]}]
    if {[llength $loads] != 1 || $length > [dict get $expected $chain]} {
      puts "SCAN FAIL chain $chain: forks, stops or runs on after $length flip-flops"
      incr failures
      break
    }
    lassign [lindex $loads 0] object path_invert
    set invert [expr {$invert ^ $path_invert}]
    if {$object eq "scan_out\[$chain\]"} {
      break
    }
    if {[string match scan_out* $object]} {
      puts "SCAN FAIL chain $chain: ends at $object"
      incr failures
      break
    }
    incr length
    set invert [expr {!$invert}]
    set net [[$object findITerm QN] getNet]
  }
  if {$length != [dict get $expected $chain]} {
    puts "SCAN FAIL chain $chain: $length flip-flops in the database, [dict get $expected $chain] in the stitch report"
    incr failures
  }
  puts $table "$chain [dict get $expected $chain] $invert"
  puts "SCAN chain $chain: $length flip-flops, [expr {$invert ? {inverting} : {not inverting}}]"
}
close $table

write_verilog $::env(SCAN_NETLIST)
if {$failures == 0} {
  puts "SCAN TRACED $chains chains"
}
