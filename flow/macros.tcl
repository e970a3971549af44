set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set die_y1 [expr {double([[$block getDieArea] yMax]) / $dbu}]
set band [expr {$die_y1 / 5.0}]
set row_height 0.270
set site_width 0.054

# SRAM of each port, from the ingress instance that holds it
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {![regexp {(\d+)[^0-9]*ingress} $name -> port] && ![regexp {ingress[^0-9./]*(\d+)} $name -> port]} {
    error "macros: no ingress port in the name of $name"
  }
  if {[dict exists $srams $port]} {
    error "macros: two SRAMs for port $port"
  }
  dict set srams $port $inst
}
if {[lsort -integer [dict keys $srams]] ne {0 1 2 3 4 5 6 7 8 9}} {
  error "macros: SRAMs found for ports [lsort -integer [dict keys $srams]]"
}

# two staggered columns on each side, ports 0, 2 and 4 (5, 7 and 9) in the outer one;
# the outer column leaves room for rows with taps between it and the pins, and the
# columns stand far enough apart that the pin edge of the outer one faces no macro within 10 um
set outer_offset 16.2
set column_gap 16.2
set pin_keepout 10.0

# M4 track grid and the SRAM pins' offset from it
lassign [[$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]] getGridPatternY 0] m4_origin - m4_step
set m4_origin [expr {double($m4_origin) / $dbu}]
set m4_step [expr {double($m4_step) / $dbu}]
foreach mterm [[[lindex [dict values $srams] 0] getMaster] getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    set pin_box [$mterm getBBox]
    break
  }
}
set pin_offset [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
set pin_grid [expr {fmod($m4_origin - $pin_offset, $m4_step)}]

# pins face the middle of the core: MY on the west, R0 on the east
dict for {port inst} $srams {
  set master [$inst getMaster]
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  set column [expr {($port % 5) % 2}]
  set from_edge [expr {$outer_offset + $column * ($width + $column_gap)}]
  if {$port < 5} {
    set x [expr {$core_x0 + round($from_edge / $site_width) * $site_width}]
    set orientation MY
  } else {
    set x [expr {$core_x1 - round($from_edge / $site_width) * $site_width - $width}]
    set orientation R0
  }

  # as near the middle of its band as the core allows, with the pins on M4 tracks
  # the router reaches the M4 pins only along tracks, so y is snapped to the M4 grid; an SRAM at
  # the north or south end then stands up to one M4 pitch inside the core edge
  set centre [expr {$die_y1 - (($port % 5) + 0.5) * $band}]
  set y [expr {$pin_grid + round(($centre - $height / 2.0 - $pin_grid) / $m4_step) * $m4_step}]
  if {$y + $height > $core_y1} {
    set y [expr {$pin_grid + floor(($core_y1 - $height - $pin_grid) / $m4_step) * $m4_step}]
  }
  if {$y < $core_y0} {
    set y [expr {$pin_grid + ceil(($core_y0 - $pin_grid) / $m4_step) * $m4_step}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  puts [format "macros: port %d %s at (%.3f, %.3f) %s" $port [$inst getName] $x $y $orientation]
}

# pin edges kept clear of other macros
dict for {port inst} $srams {
  set box [$inst getBBox]
  set west [expr {$port < 5 ? [$box xMax] : [$box xMin] - round($pin_keepout * $dbu)}]
  set east [expr {$port < 5 ? [$box xMax] + round($pin_keepout * $dbu) : [$box xMin]}]
  dict for {other other_inst} $srams {
    if {$other == $port} {
      continue
    }
    set other_box [$other_inst getBBox]
    if {[$other_box xMin] < $east && [$other_box xMax] > $west
        && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
      error "macros: SRAM of port $other lies within $pin_keepout um of the pin edge of port $port"
    }
  }
}

# halos, and half density beside the pin edges for the hold buffers of the SRAM inputs
set buffer_room 4.0
set halo $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
dict for {port inst} $srams {
  set box [$inst getBBox]
  set y0 [expr {double([$box yMin]) / $dbu}]
  set y1 [expr {double([$box yMax]) / $dbu}]
  create_blockage -region [list \
    [expr {max($core_x0, double([$box xMin]) / $dbu - $halo)}] [expr {max($core_y0, $y0 - $halo_y)}] \
    [expr {min($core_x1, double([$box xMax]) / $dbu + $halo)}] [expr {min($core_y1, $y1 + $halo_y)}]]
  if {$port < 5} {
    set x0 [expr {double([$box xMax]) / $dbu + $halo}]
    set x1 [expr {$x0 + $buffer_room}]
  } else {
    set x1 [expr {double([$box xMin]) / $dbu - $halo}]
    set x0 [expr {$x1 - $buffer_room}]
  }
  create_blockage -region [list $x0 $y0 $x1 $y1] -max_density 50
}
