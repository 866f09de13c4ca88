source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# Everything the timer says from here on is about the constraints: the log checker fails
# the run on any warning or error after this line.
puts "CHECK constraints [file tail $::env(CHECK_SDC)]"
read_sdc $::env(CHECK_SDC)
estimate_parasitics -placement

# Whether a register's or a macro's clock passes a clock gate on its way from the port.
proc behind_gate {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm clk]
  }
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

# The registers, macros and ports that start the paths into a pin, a few gates back.
proc path_starts {iterm_or_net} {
  set found {}
  set nets [list $iterm_or_net]
  set seen {}
  for {set level 0} {$level < 12 && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL" || [dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          lappend found port
        }
      }
      foreach term [$net getITerms] {
        if {![$term isOutputSignal]} {
          continue
        }
        set inst [$term getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [string match SDFH* [$master getName]]} {
          lappend found $inst
        } elseif {![string match ICG* [$master getName]]} {
          foreach input [$inst getITerms] {
            if {[$input isInputSignal]} {
              lappend next [$input getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

# An endpoint that only clock-gated registers or macros can reach, or that sits on one.
proc gated_endpoint {name} {
  set block [ord::get_db_block]
  if {[regexp {^(.*)/([A-Za-z_]+)(\[[0-9]+\])?$} $name -> inst_name pin bit]} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    if {$inst eq "NULL"} {
      return 0
    }
    if {![[$inst getMaster] isBlock] && [behind_gate $inst]} {
      return 1
    }
    set iterm [$inst findITerm "$pin$bit"]
    if {$iterm eq "NULL"} {
      return 0
    }
    set starts [path_starts [$iterm getNet]]
  } else {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      return 0
    }
    set starts [path_starts [$bterm getNet]]
  }
  if {![llength $starts]} {
    return 0
  }
  foreach start $starts {
    if {$start eq "port" || ![behind_gate $start]} {
      return 0
    }
  }
  return 1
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
  if {[file rootname [file tail $::env(CHECK_SDC)]] eq "shift" && [gated_endpoint [string trim $line]]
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
