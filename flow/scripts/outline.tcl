set block [ord::get_db_block]

# core outline
# The core is sized from the netlist with scan, cells and macros together, at the target
# utilisation and aspect ratio, and snapped to rows and sites. A fixed outline overrides it.
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.270
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[llength $::env(CORE_OUTLINE_UM)] == 2} {
  lassign $::env(CORE_OUTLINE_UM) core_width core_height
} else {
  set core_area [expr {($cell_area + $macro_area) / ($::env(CORE_UTILIZATION_TARGET) / 100.0)}]
  set core_width [expr {sqrt($core_area * $::env(CORE_ASPECT_TARGET))}]
  set core_height [expr {$core_width / $::env(CORE_ASPECT_TARGET)}]
  set core_height [expr {round($core_height / $row_height) * $row_height}]
  set core_width [expr {round($core_height * $::env(CORE_ASPECT_TARGET) / $site_width) * $site_width}]
}

# The margin keeps the aspect ratio of the core for the die, and its x part is a multiple of
# three M7 tracks, so the reserved tracks fall alike on every run.
set margin_y [expr {8 * $row_height}]
set margin_x [expr {64 * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 $die_width $die_height]
utl::info FLW 903 [format "Cells %.1f um2, macros %.1f um2, core %.3f x %.3f um (%.1f%%), die %.3f x %.3f um." \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] $die_width $die_height]
