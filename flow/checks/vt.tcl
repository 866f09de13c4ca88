set limit 32.0
set input $::env(VT_INPUT)
set cells 0
set slvt 0

# the kit's cells less fill, tap and decap cells, macros not counted
proc count {master} {
  global cells slvt
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    return
  }
  incr cells
  if {$flavour eq "SL"} {
    incr slvt
  }
}

if {[file extension $input] eq ".odb"} {
  read_db $input
  foreach inst [[ord::get_db_block] getInsts] {
    count [[$inst getMaster] getName]
  }
} else {
  set netlist [open $input]
  while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(\w+_ASAP7_75t_\w+)\s} $line -> master]} {
      count $master
    }
  }
  close $netlist
}

if {$cells == 0} {
  puts "VT FAIL $input: no standard cells found"
} else {
  set share [expr {100.0 * $slvt / $cells}]
  set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
  puts [format "VT %s %s: SLVT %.2f%% of %d standard cells (%d), limit %.0f%%" \
    $verdict [file tail $input] $share $cells $slvt $limit]
}
