read_db $::env(CHECK_DB)
set block [ord::get_db_block]
switch $::env(SPOIL) {
  rotate {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R180
        $inst setPlacementStatus FIRM
        puts "turned [$inst getName] to R180"
        break
      }
    }
  }
  unreserve {
    set m7 [[ord::get_db_tech] findLayer M7]
    set removed 0
    foreach obstruction [$block getObstructions] {
      if {[[$obstruction getBBox] getTechLayer] eq $m7} {
        odb::dbObstruction_destroy $obstruction
        incr removed
      }
    }
    puts "removed $removed M7 obstructions"
  }
  default {
    error "unknown fault $::env(SPOIL)"
  }
}
write_db $::env(SPOILED_DB)
