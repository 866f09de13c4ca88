read_db $::env(DRC_MARKERS_DB)

# gcell step
# Each worker of drt::check_drc checks a tile of 7 by 7 gcells and reads the shapes that reach
# within 4 um of it, so its false markers sit on that rim. Another step moves the rims.
if {[info exists ::env(DRC_MARKERS_GCELL)]} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set step $::env(DRC_MARKERS_GCELL)
  set grid [$block getGCellGrid]
  $grid resetGrid
  $grid addGridPatternX [$die xMin] [expr {[$die dx] / $step}] $step
  $grid addGridPatternY [$die yMin] [expr {[$die dy] / $step}] $step
}

drt::check_drc -box $::env(DRC_MARKERS_BOX) -output_file $::env(DRC_MARKERS_REPORT)
