source $::env(SCRIPTS_DIR)/load.tcl
load_design 7_start.odb 7_start.sdc
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(READ_ERROR_PATCH)

# the start's cells, for the ECO's figures
set file [open $::env(RESULTS_DIR)/7_start.cells w]
foreach inst [$block getInsts] {
  puts $file [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation]]
}
close $file

# registers of the database by their RTL name, without the synthesis suffix
# The database escapes the brackets of bus bits in instance names.
set registers [dict create]
set gates [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\\[ \[ \\\] \]} [$inst getName]]
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    dict set registers [lindex [split $name \$] 0] $inst
  } elseif {[string match ICG* $master]} {
    dict lappend gates [regsub {_[0-9]+$} $name {}] $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    utl::error FLW 1101 "No register $name in the database."
  }
  dict get $::registers $name
}

proc register_net {name pin} {
  set net [[[register $name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 1102 "Register $name has no net on $pin."
  }
  return $net
}

# every copy of a clock gate, which the clock stage may have split
proc gate_copies {name} {
  if {![dict exists $::gates $name]} {
    utl::error FLW 1103 "No clock gate $name in the database."
  }
  dict get $::gates $name
}

proc gate_net {name pin} {
  [[lindex [gate_copies $name] 0] findITerm $pin] getNet
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 1104 "No port $name."
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

# nets that the patch reads, bit by bit
# A name's %d takes the bit, or the bit's quotient and remainder by the divisor.
proc register_nets {name count pin {divisor 0}} {
  set nets {}
  for {set bit 0} {$bit < $count} {incr bit} {
    if {$divisor} {
      set full [format $name [expr {$bit / $divisor}] [expr {$bit % $divisor}]]
    } else {
      set full [format $name $bit]
    }
    lappend nets [register_net $full $pin]
  }
  return $nets
}

proc gate_nets {name count pin} {
  set nets {}
  for {set bit 0} {$bit < $count} {incr bit} {
    lappend nets [gate_net [format $name $bit] $pin]
  }
  return $nets
}

set reads [dict create]
dict set reads clk [list [register_net u_packet_parser.p_valid CLK]]
dict set reads head_clk [list [register_net {u_packet_parser.head_beat[256]} CLK]]
dict set reads spare_clk [list [register_net {u_packet_parser.spare_beat[256]} CLK]]
dict set reads slot_clk [register_nets {u_reorder_buffer.g_macro[%d].tag[0]} 4 CLK]
dict set reads rst_n [list [register_net u_core_reset.u_sync.sync_stage2 QN]]
dict set reads m_axi_rresp [list [port_net {m_axi_rresp[0]}] [port_net {m_axi_rresp[1]}]]
dict set reads low_written_n [register_nets {u_reorder_buffer.low_written[%d]} 128 QN]
dict set reads high_written_n [register_nets {u_reorder_buffer.high_written[%d]} 128 QN]
dict set reads alloc_select [gate_nets {u_reorder_buffer.g_line[%d].u_tag_gate.u_icg} 128 ENA]
dict set reads rob_write_valid_n [list [register_net u_fetch_engine.rob_write_valid QN]]
dict set reads rob_write_line_n [register_nets {u_fetch_engine.rob_write_line[%d]} 7 QN]
dict set reads read_line_n [register_nets {u_reorder_buffer.read_line[%d]} 7 QN]
dict set reads read_here [gate_nets {u_reorder_buffer.g_macro[%d].u_tag_gate.u_icg} 4 ENA]
dict set reads slot_full_n [register_nets {u_reorder_buffer.slot_full[%d]} 4 QN]
dict set reads out_slot_n [register_nets {u_reorder_buffer.out_slot[%d]} 2 QN]
foreach name {head_valid spare_valid p_valid p_drop p_half last_valid ctx_valid ib_end spare_out_valid disp_valid} {
  dict set reads ${name}_n [list [register_net u_packet_parser.$name QN]]
}
dict set reads head_valid_d [list [register_net u_packet_parser.head_valid D]]
dict set reads p_valid_d [list [register_net u_packet_parser.p_valid D]]
dict set reads head_load [list [gate_net u_packet_parser.u_head_gate.u_icg ENA]]
foreach {name width} {p_count 4 p_queue 6 p_epoch 4 p_level 2 p_index 16 fill 5 read_select 16 ctx_queue 6} {
  dict set reads ${name}_n [register_nets "u_packet_parser.$name\[%d\]" $width QN]
}
# Synthesis merged last_queue and last_epoch into the redirect registers, which load with them.
dict set reads last_queue_n [register_nets {u_packet_parser.redirect_queue[%d]} 6 QN]
dict set reads last_epoch_n [register_nets {u_packet_parser.redirect_epoch[%d]} 4 QN]
dict set reads epoch_n [register_nets {u_queue_context.g_epoch[%d].value[%d]} 256 QN 4]
dict set reads inc_valid_n [list [register_net u_doorbell_config.inc_valid QN]]
dict set reads inc_queue_n [register_nets {u_doorbell_config.inc_queue[%d]} 6 QN]
dict set reads header_n [register_nets {u_packet_parser.g_slot[%d].slot_data[%d]} 48 QN 3]
dict set reads disp_ready [list [port_net disp_ready]]
dict set reads out_load [list [gate_net u_packet_parser.u_out_gate.u_icg ENA]]
dict set reads spare_out_load [list [gate_net u_packet_parser.u_spare_out_gate.u_icg ENA]]
dict set reads disp_data_d [register_nets {u_packet_parser.disp_data[%d]} 256 D]
dict set reads disp_count_d [register_nets {u_packet_parser.disp_count[%d]} 4 D]
dict set reads disp_queue_d [register_nets {u_packet_parser.disp_queue[%d]} 6 D]
dict set reads disp_valid_d [list [register_net u_packet_parser.disp_valid D]]
dict set reads spare_out_valid_d [list [register_net u_packet_parser.spare_out_valid D]]
dict set reads inc_valid_d [list [register_net u_doorbell_config.inc_valid D]]
dict set reads cmd_queue_n [register_nets {u_doorbell_config.cmd_queue[%d]} 6 QN]
dict set reads enable_d [register_nets {u_doorbell_config.enable_vec[%d]} 64 D]
dict set reads pending_d [register_nets {u_doorbell_config.pending_vec[%d]} 64 D]
dict set reads inc_queue_d [register_nets {u_doorbell_config.inc_queue[%d]} 6 D]
dict set reads live_seen_d [list [register_net u_doorbell_config.live_seen D]]

# pins that the patch drives
# A D pin or a clock gate's enable moves to the patch's output. A register output's loads move
# to it, apart from scan inputs and, for the written flags, the gates of the flag's own next state.
proc d_pins {name count} {
  set pins {}
  for {set bit 0} {$bit < $count} {incr bit} {
    lappend pins [list [[register [format $name $bit]] findITerm D]]
  }
  return $pins
}

set drives [dict create]
dict set drives disp_data_new [d_pins {u_packet_parser.disp_data[%d]} 256]
dict set drives disp_count_new [d_pins {u_packet_parser.disp_count[%d]} 4]
dict set drives disp_queue_new [d_pins {u_packet_parser.disp_queue[%d]} 6]
dict set drives disp_valid_new [list [list [[register u_packet_parser.disp_valid] findITerm D]]]
dict set drives spare_out_valid_new [list [list [[register u_packet_parser.spare_out_valid] findITerm D]]]
foreach {port gate} {out_load_new u_packet_parser.u_out_gate.u_icg spare_out_load_new u_packet_parser.u_spare_out_gate.u_icg} {
  set pins {}
  foreach copy [gate_copies $gate] {
    lappend pins [$copy findITerm ENA]
  }
  dict set drives $port [list $pins]
}
dict set drives enable_new [d_pins {u_doorbell_config.enable_vec[%d]} 64]
dict set drives pending_new [d_pins {u_doorbell_config.pending_vec[%d]} 64]
dict set drives inc_valid_new [list [list [[register u_doorbell_config.inc_valid] findITerm D]]]
dict set drives inc_queue_new [d_pins {u_doorbell_config.inc_queue[%d]} 6]
dict set drives live_seen_new [list [list [[register u_doorbell_config.live_seen] findITerm D]]]

# gates of a register's own next state, up to its D pin's register and port inputs
proc next_state_gates {inst} {
  set found [dict create]
  set nets [list [[$inst findITerm D] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set master [[$driver getMaster] getName]
      if {[dict exists $found [$driver getName]] || [regexp {^(SDFH|ICG)} $master]} {
        continue
      }
      dict set found [$driver getName] 1
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend nets [$input getNet]
        }
      }
    }
  }
  return $found
}

# a scan input, or a buffer on the way to scan inputs only (hold buffers of the chains)
proc scan_only {iterm} {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    return 1
  }
  set master [[[$iterm getInst] getMaster] getName]
  if {![regexp {^(BUF|HB)} $master]} {
    return 0
  }
  foreach load [[[[$iterm getInst] findITerm Y] getNet] getITerms] {
    if {![$load isOutputSignal] && ![scan_only $load]} {
      return 0
    }
  }
  return 1
}

# Loads of a register's output, and the loads behind an inverter of its own next state that
# other gates share, which then get an inverter of their own.
proc moved_loads {inst keep_own} {
  set own [expr {$keep_own ? [next_state_gates $inst] : [dict create]}]
  set direct {}
  set inverted {}
  foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
    if {[$iterm isOutputSignal] || [scan_only $iterm]} {
      continue
    }
    set gate [$iterm getInst]
    if {![dict exists $own [$gate getName]]} {
      lappend direct $iterm
    } elseif {[string match INV* [[$gate getMaster] getName]]} {
      foreach load [[[$gate findITerm Y] getNet] getITerms] {
        if {![$load isOutputSignal] && ![scan_only $load] && ![dict exists $own [[$load getInst] getName]]} {
          lappend inverted $load
        }
      }
    }
  }
  if {[llength $direct] + [llength $inverted] == 0} {
    utl::error FLW 1105 "[$inst getName] has no load to move."
  }
  list $direct $inverted
}

set pins {}
set behind_inverters {}
for {set bit 0} {$bit < 128} {incr bit} {
  lassign [moved_loads [register "u_reorder_buffer.low_written\[$bit\]"] 1] direct inverted
  lappend pins $direct
  if {[llength $inverted] > 0} {
    dict set behind_inverters $bit $inverted
  }
}
dict set drives low_ready_n $pins
lassign [moved_loads [register u_packet_parser.p_drop] 0] direct inverted
dict set drives p_drop_n_new [list $direct]

# every port of the patch is read or driven here, bit for bit
foreach {name direction width} $patch_ports {
  set table [expr {$direction eq "input" ? $reads : $drives}]
  if {![dict exists $table $name] || [llength [dict get $table $name]] != $width} {
    utl::error FLW 1106 "Patch $direction $name ($width bits) has no place in the database."
  }
}
foreach table [list $reads $drives] {
  foreach name [dict keys $table] {
    if {[lsearch -exact $patch_ports $name] < 0} {
      utl::error FLW 1107 "$name is not a port of the patch."
    }
  }
}

# the patch's cells
# Its flip-flops become scan flip-flops of the same drive and flavour, as in the flow.
set scan_en [[$block findBTerm scan_en] getNet]
set new_nets [dict create]
set added {}
set flops {}
proc patch_net {name} {
  if {[string match port:* $name]} {
    lassign [split $name :] - port bit
    if {[dict exists $::reads $port]} {
      return [lindex [dict get $::reads $port] $bit]
    }
    set name eco_read_error_$port\_$bit
  }
  if {![dict exists $::new_nets $name]} {
    if {[$::block findNet $name] ne "NULL"} {
      utl::error FLW 1108 "Net $name is in the database already."
    }
    dict set ::new_nets $name [odb::dbNet_create $::block $name]
  }
  dict get $::new_nets $name
}

foreach cell $patch_cells {
  lassign $cell name master connections
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive flavour]} {
    set master SDFHx${drive}_ASAP7_75t_$flavour
  }
  set name [string map {\[ \\\[ \] \\\]} $name]
  if {[$block findInst $name] ne "NULL"} {
    utl::error FLW 1109 "Instance $name is in the database already."
  }
  if {[$db findMaster $master] eq "NULL"} {
    utl::error FLW 1113 "Master $master of $name is not in the database's libraries."
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect [patch_net $net]
  }
  if {[string match SDFH* $master]} {
    [$inst findITerm SE] connect $scan_en
    lappend flops $inst
  }
  lappend added $inst
}

# the patch's outputs take their pins
# The nets that lose a pin are listed for routing, beside every net of a new cell.
set moved 0
set losing [dict create]
dict for {port pin_lists} $drives {
  set bit 0
  foreach pins $pin_lists {
    set net [patch_net port:$port:$bit]
    foreach iterm $pins {
      dict set losing [[$iterm getNet] getName] 1
      $iterm disconnect
      $iterm connect $net
      incr moved
    }
    incr bit
  }
}
dict for {bit loads} $behind_inverters {
  set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_R] eco_read_error_low_ready_$bit]
  set net [odb::dbNet_create $block eco_read_error_low_ready_net_$bit]
  [$inverter findITerm A] connect [patch_net port:low_ready_n:$bit]
  [$inverter findITerm Y] connect $net
  foreach iterm $loads {
    dict set losing [[$iterm getNet] getName] 1
    $iterm disconnect
    $iterm connect $net
    incr moved
  }
  lappend added $inverter
}
utl::info FLW 1112 "[dict size $behind_inverters] written flags reach the head line's read through an inverter that their own next state shares: each such read gets an inverter of its own."
utl::info FLW 1110 "Patch: [llength $added] cells added, [llength $flops] of them scan flip-flops, [dict size $new_nets] nets added, $moved pins moved to the patch's nets."

set file [open $::env(RESULTS_DIR)/8_1_netlist.nets w]
puts $file [join [dict keys $losing] \n]
close $file
write_db $::env(RESULTS_DIR)/8_1_netlist.odb
write_verilog -remove_cells [find_physical_only_masters] $::env(RESULTS_DIR)/8_1_netlist.v
