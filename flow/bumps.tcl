# supply feed points at the bumps of the level above, for the drop analysis of sign-off and of the floorplan
# bumps stand 50 um apart for each rail; at A0's registration VSS is at (50m, 50n) and VDD at
# (25 + 50m, 25 + 50n) from the core's south-west corner. A tile of an array whose step is no multiple of
# 50 um sees the grid moved by (dx, dy), 0 or 25 um each way: VSS at (dx + 50m, dy + 50n), VDD 25 um on in
# both; at (25, 25) the rails trade places. Each bump feeds every M9 strap of its rail whose centre line
# lies under its 16 um pad, at the pad's centre line (or the strap's end nearest it); a strap that the
# pad covers only at its edge is not counted. The count returned is of bumps that feed a strap.
proc bump_feed_points {rail dx dy} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set core_x0 [expr {double([$core xMin]) / $dbu}]
  set core_y0 [expr {double([$core yMin]) / $dbu}]
  set die_x0 [expr {double([$die xMin]) / $dbu}]
  set die_y0 [expr {double([$die yMin]) / $dbu}]
  set die_x1 [expr {double([$die xMax]) / $dbu}]
  set die_y1 [expr {double([$die yMax]) / $dbu}]
  set bump_pitch 50.0
  set pad 16.0
  set offset [expr {$rail eq "VDD" ? 25.0 : 0.0}]

  set straps {}
  foreach swire [[$block findNet $rail] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
          [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
      }
    }
  }
  # the first bump of each row and column whose pad reaches the die
  set x0 [expr {$core_x0 + fmod($offset + $dx, 2 * $bump_pitch)}]
  while {$x0 - $bump_pitch + $pad / 2.0 > $die_x0} {set x0 [expr {$x0 - $bump_pitch}]}
  set y0 [expr {$core_y0 + fmod($offset + $dy, 2 * $bump_pitch)}]
  while {$y0 - $bump_pitch + $pad / 2.0 > $die_y0} {set y0 [expr {$y0 - $bump_pitch}]}
  set points {}
  set bumps 0
  for {set x $x0} {$x - $pad / 2.0 < $die_x1} {set x [expr {$x + $bump_pitch}]} {
    for {set y $y0} {$y - $pad / 2.0 < $die_y1} {set y [expr {$y + $bump_pitch}]} {
      set fed 0
      foreach strap $straps {
        lassign $strap strap_x strap_y0 strap_y1
        set feed_y [expr {min(max($y, $strap_y0), $strap_y1)}]
        if {abs($strap_x - $x) <= $pad / 2.0 && abs($feed_y - $y) <= $pad / 2.0} {
          lappend points [list $strap_x $feed_y]
          set fed 1
        }
      }
      incr bumps $fed
    }
  }
  return [list $bumps $points]
}
