source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(GRID_DB) $::env(GRID_SDC)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]

# grid
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    odb::dbSWire_destroy $swire
  }
}
pdngen -reset
source $::env(GRID_TCL)
pdngen
source $::env(FLOW_DIR)/scripts/power_stacks.tcl

# M8 and M9 have no resistance in the technology LEF
foreach {layer ohms} {M8 0.401 M9 0.401} {
  [$tech findLayer $layer] setResistance $ohms
}

# loads
# Cells take OpenSTA's power at the default activity, unlike sign-off's workload activity, so
# the drop only compares grids on one placement.
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram7_64x256 { psm::set_inst_power $inst [sta::cmd_scene] 3.0e-3 }
    fakeram7_128x64 { psm::set_inst_power $inst [sta::cmd_scene] 2.0e-3 }
  }
}

# bump feed points, placed as in bumps.tcl
set net [$block findNet $::env(GRID_NET)]
set width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set height [expr {double([[$block getDieArea] yMax]) / $dbu}]
set columns [expr {int(floor(($width - 2 * 4.6) / 25.0)) + 1}]
set x0 [expr {($width - ($columns - 1) * 25.0) / 2.0}]
set rows [expr {int(floor(($height - 16.0) / 50.0)) + 1}]
set y0 [expr {($height - ($rows - 1) * 50.0) / 2.0}]
# The M9 straps are the net's pins. They become plain wires, so that only the bumps feed the grid.
set straps {}
set wire [odb::dbSWire_create $net ROUTED]
foreach bterm [$net getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      if {[[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [$box xMin] [$box xMax]]
      }
    }
    odb::dbBPin_destroy $bpin
  }
}
set straps [lsort -unique $straps]
set bpin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
set m9 [$tech findLayer M9]
set points 0
for {set row 0} {$row < $rows} {incr row} {
  set y [expr {$y0 + $row * 50.0}]
  for {set column 0} {$column < $columns} {incr column} {
    if {($column % 2 ? "VDD" : "VSS") ne $::env(GRID_NET)} {
      continue
    }
    set x [expr {$x0 + $column * 25.0}]
    foreach strap $straps {
      lassign $strap sx0 sx1
      if {abs(($sx0 + $sx1) / 2.0 / $dbu - $x) > 8.0} {
        continue
      }
      foreach dy {-6.0 0.0 6.0} {
        set cy [expr {round(($y + $dy) * $dbu)}]
        odb::dbBox_create $bpin $m9 $sx0 [expr {$cy - 800}] $sx1 [expr {$cy + 800}]
        incr points
      }
    }
  }
}
$bpin setPlacementStatus FIRM
utl::info FLW 990 "$points feed points on $::env(GRID_NET)"

analyze_power_grid -net $::env(GRID_NET) -voltage_file $::env(GRID_OUT)/$::env(GRID_NET).voltage.csv
