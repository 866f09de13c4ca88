set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]
set half_height [expr {$height / 2}]

proc ports {args} {
  set names {}
  foreach pattern $args {
    foreach port [get_ports $pattern] {
      lappend names [get_name $port]
    }
  }
  if {![llength $names]} {
    utl::error FLW 920 "No port matches $args."
  }
  return $names
}

# west edge: host link above, IOMMU link below
set_io_pin_constraint -region [format "left:%.2f-%.2f" $half_height $height] \
  -pin_names [ports host_*]
set_io_pin_constraint -region [format "left:%.2f-%.2f" 0 $half_height] \
  -pin_names [ports iommu_*]

# south edge: read address below the translation ways, read data below the reorder buffer
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" 0 [expr {0.45 * $width}]] \
  -pin_names [ports m_axi_ar*]
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" [expr {0.5 * $width}] $width] \
  -pin_names [ports m_axi_r*]

# east edge: dispatcher
set_io_pin_constraint -region [format "right:%.2f-%.2f" 0 $height] \
  -pin_names [ports disp_*]

# north edge: clocks, resets and scan
set_io_pin_constraint -region [format "top:%.2f-%.2f" 0 $width] \
  -pin_names [ports clk_* rst_* scan_*]
