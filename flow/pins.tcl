set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]

proc track_grid {layer_name} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer_name]]
  set dbu [$block getDbUnitsPerMicron]
  if {[[$grid getTechLayer] getDirection] == "HORIZONTAL"} {
    set pattern [$grid getGridPatternY 0]
  } else {
    set pattern [$grid getGridPatternX 0]
  }
  lassign $pattern origin count step
  return [list [expr {double($origin) / $dbu}] [expr {double($step) / $dbu}]]
}

proc on_track {layer_name position} {
  lassign [track_grid $layer_name] origin step
  return [expr {$origin + round(($position - $origin) / $step) * $step}]
}

# port of every edge pin, by interface and bit
set interfaces {cell_in 0 credit_out 1 cell_out 2 credit_in 3}
set widths {valid 1 group 4 data 64}
set edge_pins {}
set south_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(cell_in|credit_out|cell_out|credit_in)_(valid|group|data)\[(\d+)\]$} $name -> interface field bit]} {
    set width [dict get $widths $field]
    set port [expr {$bit / $width}]
    set field_order [lsearch {valid group data} $field]
    lappend edge_pins [list $port [dict get $interfaces $interface] $field_order [expr {$bit % $width}] $name]
  } else {
    lappend south_pins $name
  }
}

# west and east edges
# ports 0 to 4 on the west and 5 to 9 on the east, north to south, one fifth of the edge each;
# the 148 pins of a port alternate between M4 and M6 at an even pitch over its band
set band [expr {$die_y1 / 5.0}]
set pins_per_port 148
set pitch [expr {$band / $pins_per_port}]
puts [format "pins: band %.3f um, %d pins a port, pitch %.4f um (%.4f um on each layer)" \
  $band $pins_per_port $pitch [expr {2 * $pitch}]]
set edge_pins [lsort -integer -index 3 $edge_pins]
set edge_pins [lsort -integer -index 2 $edge_pins]
set edge_pins [lsort -integer -index 1 $edge_pins]
set edge_pins [lsort -integer -index 0 $edge_pins]
set index 0
set last_port -1
foreach pin $edge_pins {
  lassign $pin port interface field bit name
  if {$port != $last_port} {
    set index 0
    set last_port $port
  }
  set layer [lindex {M4 M6} [expr {$index % 2}]]
  set y [on_track $layer [expr {$die_y1 - ($port % 5) * $band - ($index + 0.5) * $pitch}]]
  set x [expr {$port < 5 ? 0.0 : $die_x1}]
  place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
  incr index
}
if {[llength $edge_pins] != 10 * $pins_per_port} {
  error "pins: [llength $edge_pins] edge pins, expected [expr {10 * $pins_per_port}]"
}

# south edge
# clocks at the middle, the register port and resets beside them, scan at the ends
proc by_bit {pattern names} {
  set matched {}
  foreach name $names {
    if {[regexp "^${pattern}(\\\[(\\d+)\\\])?\$" $name -> -> bit]} {
      lappend matched [list [expr {$bit eq "" ? 0 : $bit}] $name]
    }
  }
  set ordered {}
  foreach item [lsort -integer -index 0 $matched] {
    lappend ordered [lindex $item 1]
  }
  return $ordered
}
set south_order {}
foreach pattern {scan_in scan_en csr_req csr_we csr_addr csr_wdata rst_csr_n clk_csr
                 clk_core rst_core_n csr_rdata csr_ack scan_out} {
  lappend south_order {*}[by_bit $pattern $south_pins]
}
if {[llength $south_order] != [llength $south_pins]} {
  error "pins: south edge pins not in the order list: [lsort [lmap name $south_pins {expr {$name in $south_order ? [continue] : $name}}]]"
}
set south_pitch 0.480
set start [expr {$die_x1 / 2.0 - ([llength $south_order] - 1) * $south_pitch / 2.0}]
set index 0
foreach name $south_order {
  set x [on_track M5 [expr {$start + $index * $south_pitch}]]
  place_pin -pin_name $name -layer M5 -location [list $x 0.0] -force_to_die_boundary
  incr index
}
puts [format "pins: %d on the south edge from x %.3f to %.3f um" [llength $south_order] $start \
  [expr {$start + ($index - 1) * $south_pitch}]]
