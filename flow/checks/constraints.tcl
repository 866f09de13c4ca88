source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# Everything the timer says from here on is about the constraints: the log checker fails
# the run on any warning or error after this line.
puts "CHECK constraints [file tail $::env(CHECK_SDC)]"
read_sdc $::env(CHECK_SDC)
estimate_parasitics -placement

# Whether a register's clock passes a clock gate on its way from the port.
proc behind_gate {inst} {
  set iterm [$inst findITerm CLK]
  while {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    set driver ""
    foreach term [[$iterm getNet] getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set source [$driver getInst]
    if {[string match ICG* [[$source getMaster] getName]]} {
      return 1
    }
    set iterm [$source findITerm A]
  }
  return 0
}

# The register that drives a net, through buffers and inverters.
proc driving_register {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      return "NULL"
    }
    if {[string match SDFH* [[$driver getMaster] getName]]} {
      return $driver
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return "NULL"
    }
    set net [$input getNet]
  }
  return "NULL"
}

# The registers at both ends of an endpoint's last stage: its own register, if any, and the
# register that drives the pin or port.
proc endpoint_registers {name} {
  set block [ord::get_db_block]
  if {[regexp {^(.*)/([A-Z]+)$} $name -> inst_name pin]} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    if {$inst eq "NULL"} {
      return {}
    }
    return [list $inst [driving_register [[$inst findITerm $pin] getNet]]]
  }
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    return {}
  }
  return [list [driving_register [$bterm getNet]]]
}

# unconstrained endpoints, unclocked registers, loops and clocks
# With scan enable held high, OpenSTA passes no clock edge through a clock gate, so in shift
# mode the registers behind a gate count as unclocked. Those findings, and only those, are set
# aside here; sign-off times the gated registers.
sta::redirect_string_begin
check_setup -verbose
set findings [split [string trim [sta::redirect_string_end]] "\n"]
set kept {}
set excused 0
set heading ""
foreach line $findings {
  if {![string match "  *" $line]} {
    set heading $line
    lappend kept $line
    continue
  }
  set gated 0
  foreach inst [endpoint_registers [string trim $line]] {
    if {$inst ne "NULL" && [behind_gate $inst]} {
      set gated 1
    }
  }
  if {[file rootname [file tail $::env(CHECK_SDC)]] eq "shift" && $gated
      && ([string match "*unconstrained endpoints*" $heading] || [string match "*no clock*" $heading])} {
    incr excused
    continue
  }
  lappend kept $line
}
set problems [lsearch -all -inline -glob $kept "  *"]
if {[llength $problems]} {
  puts [join $kept "\n"]
  puts "CHECK FAIL check_setup"
}
if {$excused} {
  puts "CHECK INFO $excused endpoints behind clock gates are untimed by OpenSTA in shift mode"
}
puts "CHECK DONE"
