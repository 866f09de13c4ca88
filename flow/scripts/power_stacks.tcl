# M5 to M8 via stacks
# pdngen would drop a via as wide as the M5 strap onto M7, which is no legal M7 width and would
# reach into the reserved tracks. Each crossing of an M5 and an M8 strap of one net gets a
# stack on a free M7 track instead: an M7 stub one wire wide under the M8 strap, and single-cut
# VIA56, VIA67 and VIA78 rows on every fourth M6 track, each row with an M6 bar across the M5 strap.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m5 [$tech findLayer M5]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set m8 [$tech findLayer M8]
set via56 [$tech findVia VIA56]
set via67 [$tech findVia VIA67]
set via78 [$tech findVia VIA78]
set m7_width [$m7 getWidth]
set m7_spacing [$m7 getSpacing]
set m6_half [expr {[$m6 getWidth] / 2}]

set m7_tracks [[$block findTrackGrid $m7] getGridX]
set m6_tracks [[$block findTrackGrid $m6] getGridY]

# M7 tracks that are free, with their neighbours reserved one in three
set free {}
set index 0
foreach x $m7_tracks {
  if {$index % 3 != 0} {
    lappend free $x
  }
  incr index
}

set stacks 0
set missed 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set verticals {}
  set horizontals {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      if {[$box getTechLayer] eq $m5} {
        lappend verticals [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } elseif {[$box getTechLayer] eq $m8} {
        lappend horizontals [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach strap $verticals {
    lassign $strap sx0 sy0 sx1 sy1
    # a free track whose stub fits inside the strap
    set track ""
    foreach x $free {
      if {$x - $m7_width / 2 >= $sx0 && $x + $m7_width / 2 <= $sx1} {
        set track $x
        break
      }
    }
    foreach bar $horizontals {
      lassign $bar bx0 by0 bx1 by1
      if {$bx0 > $sx0 || $bx1 < $sx1 || $by0 < $sy0 || $by1 > $sy1} {
        continue
      }
      if {$track eq ""} {
        incr missed
        continue
      }
      odb::dbSBox_create $swire $m7 [expr {$track - $m7_width / 2}] $by0 [expr {$track + $m7_width / 2}] $by1 STRIPE
      set rows {}
      foreach y $m6_tracks {
        if {$y - $by0 >= 96 && $by1 - $y >= 96} {
          lappend rows $y
        }
      }
      foreach y [lmap {y skip1 skip2 skip3} $rows {set y}] {
        odb::dbSBox_create $swire $m6 $sx0 [expr {$y - $m6_half}] $sx1 [expr {$y + $m6_half}] STRIPE
        foreach via [list $via56 $via67 $via78] {
          odb::dbSBox_create $swire $via $track $y STRIPE
        }
      }
      incr stacks
    }
  }
}
if {$missed > 0} {
  utl::error FLW 931 "$missed M5 and M8 strap crossings have no free M7 track inside the M5 strap."
}
utl::info FLW 932 "Built $stacks M5 to M8 via stacks on free M7 tracks."
