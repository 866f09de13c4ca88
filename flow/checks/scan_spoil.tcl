# The first scan flip-flop that shifts straight from another one takes that one's scan input
# instead, so its chain loses a flip-flop.
read_db $::env(SCAN_DB)
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  foreach term [[[$inst findITerm SI] getNet] getITerms] {
    set previous [$term getInst]
    if {[$term isOutputSignal] && [string match SDFH* [[$previous getMaster] getName]]} {
      [$inst findITerm SI] connect [[$previous findITerm SI] getNet]
      puts "SCAN SPOILED [$inst getName] shifts from the scan input of [$previous getName]"
      write_verilog $::env(SCAN_NETLIST)
      exit
    }
  }
}
puts "SCAN FAIL no scan flip-flop shifts straight from another"
