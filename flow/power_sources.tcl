foreach lef $::env(SOURCES_LEFS) {
  read_lef $lef
}
read_def $::env(SOURCES_DEF)

# supply feed points at the bumps of the level above
# bumps stand 50 um apart for each rail, VSS at (50m, 50n) and VDD at (25 + 50m, 25 + 50n) from the
# core's south-west corner; each bump feeds every M9 strap of its rail under its 16 um pad, at the
# pad's centre line
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set bump_pitch 50.0
set pad 16.0

foreach {rail offset} {VDD 25.0 VSS 0.0} {
  set straps {}
  foreach swire [[$block findNet $rail] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
          [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
      }
    }
  }
  set points {}
  for {set x [expr {$core_x0 + $offset}]} {$x - $pad / 2.0 < [$die xMax] / double($dbu)} {set x [expr {$x + $bump_pitch}]} {
    for {set y [expr {$core_y0 + $offset}]} {$y - $pad / 2.0 < [$die yMax] / double($dbu)} {set y [expr {$y + $bump_pitch}]} {
      foreach strap $straps {
        lassign $strap strap_x strap_y0 strap_y1
        set feed_y [expr {min(max($y, $strap_y0), $strap_y1)}]
        if {abs($strap_x - $x) <= $pad / 2.0 && abs($feed_y - $y) <= $pad / 2.0} {
          lappend points [format {["M9", %.3f, %.3f]} $strap_x $feed_y]
        }
      }
    }
  }
  puts "sources.$rail = \[[join $points {, }]\]"
}
