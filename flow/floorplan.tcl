set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# synthesized area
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

# site grid
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site != "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# core of 3:2 at 46%
# whole rows first, then the width in sites that comes nearest the utilization;
# a configuration that keeps another's outline gives its core as FLOORPLAN_CORE_SIZE (width and height in um),
# and its starting utilization follows from its own cells
if {[info exists ::env(FLOORPLAN_CORE_SIZE)] && $::env(FLOORPLAN_CORE_SIZE) != ""} {
  lassign $::env(FLOORPLAN_CORE_SIZE) core_width core_height
  set rows [expr {round($core_height / $row_height)}]
  set sites [expr {round($core_width / $site_width)}]
  if {abs($rows * $row_height - $core_height) > 1e-6 || abs($sites * $site_width - $core_width) > 1e-6} {
    error "FLOORPLAN_CORE_SIZE $::env(FLOORPLAN_CORE_SIZE) is not a whole number of rows and sites"
  }
} else {
  set utilization 0.46
  set core_area [expr {($cell_area + $macro_area) / $utilization}]
  set rows [expr {round(sqrt($core_area / 1.5) / $row_height)}]
  set sites [expr {round($core_area / ($rows * $row_height) / $site_width)}]
}
set height [expr {$rows * $row_height}]
set width [expr {$sites * $site_width}]

# five rows of margin for the pins
set margin [expr {5 * $row_height}]
set core_x0 [expr {round($margin / $site_width) * $site_width}]
set core_y0 $margin
set core_x1 [expr {$core_x0 + $width}]
set core_y1 [expr {$core_y0 + $height}]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_x0 $core_y0 $core_x1 $core_y1]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 [expr {$core_x1 + $core_x0}] [expr {$core_y1 + $core_y0}]]

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um (%d rows, %d sites), utilization %.2f%%, aspect %.4f" \
  $cell_area $macro_area $width $height $rows $sites \
  [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}] [expr {$width / $height}]]
