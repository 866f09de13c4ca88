read_db $::env(CLIP_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
# window x0 y0 x1 y1 in um
lassign $::env(CLIP_WINDOW) x0 y0 x1 y1
set x0 [expr {round($x0 * $dbu)}]
set y0 [expr {round($y0 * $dbu)}]
set x1 [expr {round($x1 * $dbu)}]
set y1 [expr {round($y1 * $dbu)}]
# variants: base as it is, nondr without the trunk nets' non-default rules, stockpdn with the
# platform's own grid (M1 and M2 rails, M5 and M6 straps)
set variant $::env(CLIP_VARIANT)

# instances wholly inside the window
# Nets that cross the window's edge are cut there, so a window routes more easily than the same
# cells in the whole block, and only variants of one window compare.
set kept 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
    incr kept
  } else {
    odb::dbInst_destroy $inst
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || ![$net isSpecial]} {
    odb::dbBTerm_destroy $bterm
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
# guides of a global routing in the database belong to the whole block
foreach net [$block getNets] {
  $net clearGuides
}
set ndr 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    incr ndr
    if {$variant eq "nondr"} {
      $net setNonDefaultRule NULL
    }
  }
}
utl::info FLW 950 "Window $::env(CLIP_WINDOW): $kept instances, $ndr nets with a non-default rule, variant $variant."

if {$variant eq "stockpdn"} {
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      odb::dbSWire_destroy $swire
    }
  }
  set_voltage_domain -name CORE -power VDD -ground VSS
  define_pdn_grid -name core -voltage_domains CORE
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 11.88 -offset 0.300
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 12 -offset 0.513
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}
  pdngen
} elseif {$variant ni {base nondr}} {
  utl::error FLW 951 "Unknown variant $variant."
}

# the flow's layer settings (platform, then flow/scripts/route_layers.tcl)
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_routing_layers -clock M4-M7
set_routing_layers -signal M2-M7
pin_access
global_route -congestion_iterations 30
detailed_route -output_drc $::env(CLIP_OUT)/drc.rpt -droute_end_iter [expr {$::env(CLIP_ITERATIONS) - 1}] -verbose 1
