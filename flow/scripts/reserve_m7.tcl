# M7 reservation
# Every third vertical M7 track, over the whole die, is kept for the GPU's top-level routes. A
# routing obstruction one wire wide on each such track keeps the global and detailed routers off it.
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer M7]
set die [$block getDieArea]
set half_width [expr {[$layer getWidth] / 2}]
set reserved 0
set index 0
foreach x [[$block findTrackGrid $layer] getGridX] {
  if {$index % 3 == 0} {
    odb::dbObstruction_create $block $layer \
      [expr {$x - $half_width}] [$die yMin] [expr {$x + $half_width}] [$die yMax]
    incr reserved
  }
  incr index
}
utl::info FLW 930 "Reserved $reserved of $index M7 tracks."
