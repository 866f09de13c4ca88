# The clock port that reaches a register, through clock gates, buffers and inverters.
proc clock_root {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
}

# The registers and ports in the fan-in of a data pin, up to a few gates back.
proc fanin_sources {iterm {depth 6}} {
  set found {}
  set pins [list $iterm]
  set seen {}
  for {set level 0} {$level < $depth && [llength $pins]} {incr level} {
    set next {}
    foreach pin $pins {
      set net [$pin getNet]
      if {$net eq "NULL" || [dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      foreach bterm [$net getBTerms] {
        lappend found [list port [$bterm getName]]
      }
      foreach term [$net getITerms] {
        if {![$term isOutputSignal]} {
          continue
        }
        set inst [$term getInst]
        set master [$inst getMaster]
        if {[string match SDFH* [$master getName]]} {
          lappend found [list register $inst]
        } elseif {![$master isBlock] && ![string match ICG* [$master getName]]} {
          foreach input [$inst getITerms] {
            if {[$input isInputSignal]} {
              lappend next $input
            }
          }
        }
      }
    }
    set pins $next
  }
  return $found
}

# A synchroniser's first stage: its data comes from a raw reset pin or from a register of the
# other clock. The search is bounded, so a register that reads a crossing through deeper
# logic may count as well, which only keeps it off a chain end too.
proc crossing_stage {inst domain_of} {
  set own [dict get $domain_of $inst]
  foreach source [fanin_sources [$inst findITerm D]] {
    lassign $source kind object
    if {$kind eq "port" && [string match rst_* $object]} {
      return 1
    }
    if {$kind eq "register" && [dict get $domain_of $object] ne $own} {
      return 1
    }
  }
  return 0
}
