set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# memories onto the register tree
# Each memory gets a clock buffer of its own beside its clock pin, driven from the net one level
# above the register leaf buffer nearest to it. The memory is then clocked about one buffer ahead
# of the registers around it, which its inputs' 50 ps of hold wants, and its pin load stays off
# the register branches.
# The reorder-buffer macros' read data goes straight into data registers behind clock gates,
# which are clocked over 200 ps after the macro at SS, and those reads have over 700 ps of setup
# slack there. Their clock buffer is therefore fed through one more buffer, so that they are
# clocked with the registers around them rather than ahead of them.
set late_memories {u_reorder_buffer.*}
set memory_buffers 0
foreach entry $::memory_clock_pins {
  lassign $entry inst_name net_name
  set memory [$block findInst $inst_name]
  set pin [$memory findITerm clk]
  set pin_box [$pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  set nearest ""
  set best_distance 0
  foreach pattern [list "clkbuf_leaf_*_${net_name}_regs" "clkbuf_leaf_*_${net_name}"] {
    foreach leaf [$block getInsts] {
      if {![string match $pattern [$leaf getName]]} {
        continue
      }
      set box [$leaf getBBox]
      set distance [expr {abs([$box xMin] - $pin_x) + abs([$box yMin] - $pin_y)}]
      if {$nearest eq "" || $distance < $best_distance} {
        set nearest $leaf
        set best_distance $distance
      }
    }
    if {$nearest ne ""} {
      break
    }
  }
  if {$nearest eq ""} {
    utl::error FLW 952 "No register leaf buffer of $net_name for [$memory getName]."
  }

  # The buffer stands just outside the halo, level with the pin, on the side the pins face.
  set halo [expr {round(2.5 * $dbu)}]
  set memory_box [$memory getBBox]
  if {[$memory getOrient] eq "MY"} {
    set buffer_x [expr {[$memory_box xMax] + $halo}]
  } else {
    set buffer_x [expr {[$memory_box xMin] - $halo - [[$nearest getMaster] getWidth]}]
  }
  set buffer [odb::dbInst_create $block [$nearest getMaster] "clkbuf_memory_$memory_buffers"]
  set net [odb::dbNet_create $block "clknet_memory_$memory_buffers"]
  $net setSigType CLOCK
  $buffer setLocation $buffer_x $pin_y
  $buffer setPlacementStatus PLACED
  set feed ""
  foreach term [$nearest getITerms] {
    if {[$term isInputSignal]} {
      set driver [[$term getNet] getFirstOutput]
      foreach above [[$driver getInst] getITerms] {
        if {[$above isInputSignal]} {
          set feed [$above getNet]
        }
      }
    }
  }
  if {$feed eq ""} {
    utl::error FLW 954 "No net above [$nearest getName] for [$memory getName]."
  }
  set late 0
  foreach pattern $late_memories {
    if {[string match $pattern [$memory getName]]} {
      set late 1
    }
  }
  if {$late} {
    set delay [odb::dbInst_create $block [$nearest getMaster] "clkbuf_memory_${memory_buffers}_late"]
    set delay_net [odb::dbNet_create $block "clknet_memory_${memory_buffers}_late"]
    $delay_net setSigType CLOCK
    $delay setLocation $buffer_x [expr {$pin_y + [[$nearest getMaster] getHeight]}]
    $delay setPlacementStatus PLACED
    foreach term [$delay getITerms] {
      if {[$term isInputSignal]} {
        $term connect $feed
      } elseif {[$term isOutputSignal]} {
        $term connect $delay_net
      }
    }
    set feed $delay_net
  }
  foreach term [$buffer getITerms] {
    if {[$term isInputSignal]} {
      $term connect $feed
    } elseif {[$term isOutputSignal]} {
      $term connect $net
    }
  }
  $pin connect $net
  utl::info FLW 953 "[$memory getName] clocked by [$buffer getName] from [$feed getName], one buffer above [$nearest getName] [format %.1f [expr {double($best_distance) / $dbu}]] um away[expr {$late ? ", through [$delay getName]" : ""}]."
  incr memory_buffers
}
global_connect
