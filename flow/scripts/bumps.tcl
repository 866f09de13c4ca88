read_db $::env(BUMP_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# bump rows 50 um apart, VSS and VDD alternating every 25 um along a row
set pitch 25.0
set row_pitch 50.0
set pad 16.0
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
set columns [expr {int(floor(($width - 2 * 4.6) / $pitch)) + 1}]
set x0 [expr {($width - ($columns - 1) * $pitch) / 2.0}]
set rows [expr {int(floor(($height - $pad) / $row_pitch)) + 1}]
set y0 [expr {($height - ($rows - 1) * $row_pitch) / 2.0}]

# strap centres
foreach name {VDD VSS} {
  set centres($name) {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend centres($name) [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
  }
}

foreach name {VDD VSS} {
  set points {}
  set bumps 0
  for {set row 0} {$row < $rows} {incr row} {
    set y [expr {$y0 + $row * $row_pitch}]
    for {set column 0} {$column < $columns} {incr column} {
      set net [expr {$column % 2 ? "VDD" : "VSS"}]
      if {$net ne $name} {
        continue
      }
      incr bumps
      set x [expr {$x0 + $column * $pitch}]
      foreach centre $centres($name) {
        if {abs($centre - $x) > $pad / 2} {
          continue
        }
        # three feed points on each M9 strap under the pad
        foreach dy {-6.0 0.0 6.0} {
          lappend points [format {["M9", %.3f, %.3f]} $centre [expr {$y + $dy}]]
        }
      }
    }
  }
  # [power] sources of signoff/ring_fetcher.common.toml
  puts "# $name: $bumps bumps, [llength $points] feed points"
  puts "sources.$name = \[[join $points {, }]\]"
}
