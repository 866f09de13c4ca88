read_db $::env(RESULTS_DIR)/1_synth.odb
set db [ord::get_db]
set block [ord::get_db_block]

# scan flip-flops
# Every DFFHQN becomes the SDFH of the same drive and threshold flavour, under the same name.
# This runs on the synthesised database before any constraint is read, because the
# replaced instances are new objects. The scan input is stitched once the cells have places.
set scan_en [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive flavour]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_en
  incr swapped
}
utl::info FLW 901 "Swapped $swapped flip-flops for scan flip-flops."

# Only clock gates and scan flip-flops may remain sequential.
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $name]} {
    utl::error FLW 902 "[$inst getName] ($name) has no scan replacement."
  }
}

write_db $::env(RESULTS_DIR)/1_synth.odb
