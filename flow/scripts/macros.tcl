set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]

# Every macro pin lies on its left edge, so a macro mirrored about its y axis (MY) has its pins on
# the right. Locations snap to the sites in x and to 2.16 um in y, where rows and M4 tracks meet,
# so the pins land on tracks.
set halo 2.0
set grid_x 0.054
set grid_y 2.16

proc macros_of {master unit} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match "*$unit*" [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc put {name x y orient} {
  global core_x0 core_y0 grid_x grid_y
  set x [expr {round(($core_x0 + $x) / $grid_x) * $grid_x}]
  set y [expr {round(($core_y0 + $y) / $grid_y) * $grid_y}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
}

set rob [macros_of fakeram7_64x256 u_reorder_buffer]
set ways [macros_of fakeram7_128x64 u_translation_cache]
set context [macros_of fakeram7_64x256 u_queue_context]
if {[llength $rob] != 4 || [llength $ways] != 4 || [llength $context] != 1} {
  utl::error FLW 910 "Expected 4 reorder-buffer, 4 translation and 1 context macros, found [llength $rob], [llength $ways] and [llength $context]."
}
set wide_width 33.25
set wide_height 46.8
set narrow_width 16.72
set narrow_height 21.6

# reorder buffer
# Pair 0 forms the west column (mirrored) and pair 1 the east column, half 0 below half 1. Both
# columns face a channel that holds the R write path and the line read registers. East of it a
# strip is kept for the parser's aligner and the dispatcher pins.
set rob_channel 30.0
set east_strip [expr {0.14 * $core_width}]
set south_gap 6.0
set rob_x0 [expr {$core_width - $east_strip - 2 * $wide_width - $rob_channel}]
set rob_y0 $south_gap
set rob_x1 [expr {$rob_x0 + $wide_width + $rob_channel}]
set rob_y1 [expr {$rob_y0 + $wide_height + 2 * $halo}]
put [lindex $rob 0] $rob_x0 $rob_y0 MY
put [lindex $rob 1] $rob_x0 $rob_y1 MY
put [lindex $rob 2] $rob_x1 $rob_y0 R0
put [lindex $rob 3] $rob_x1 $rob_y1 R0
set rob_top [expr {$rob_y1 + $wide_height}]

# translation ways
# A 2 x 2 block near the AR pins, west column mirrored, so that all four face the compare and
# way-select logic between the columns, which shares the memory access cycle.
set way_channel 16.0
set tlb_x0 [expr {0.18 * $core_width}]
set tlb_x1 [expr {$tlb_x0 + $narrow_width + $way_channel}]
set tlb_y0 $south_gap
set tlb_y1 [expr {$tlb_y0 + $narrow_height + 2 * $halo}]
put [lindex $ways 0] $tlb_x0 $tlb_y0 MY
put [lindex $ways 1] $tlb_x1 $tlb_y0 R0
put [lindex $ways 2] $tlb_x0 $tlb_y1 MY
put [lindex $ways 3] $tlb_x1 $tlb_y1 R0

# queue context
# On the north edge, west of the reorder buffer, between the scheduler and the fault records.
set north_gap 4.0
set context_x0 [expr {$rob_x0 - 2 * $halo - 4.0 - $wide_width}]
set context_y0 [expr {$core_height - $north_gap - $wide_height}]
if {$context_y0 < $rob_top + 2 * $halo && $context_x0 + $wide_width > $rob_x0 - $halo} {
  utl::error FLW 911 "The context memory would overlap the reorder buffer."
}
put [lindex $context 0] $context_x0 $context_y0 R0

# keep-outs
# A placement blockage covers each macro and its halo, which closes the gaps between stacked
# macros and keeps the pin edges clear for the router.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set margin [expr {round($halo * $dbu)}]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}
