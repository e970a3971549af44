set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set middle [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]

# crossbar spine
# about 780 nets run along the spine, so it is 24 um wide at half density to leave tracks for them;
# a configuration sets its own from the spine's measured demand (SPINE_WIDTH in um, SPINE_DENSITY in %)
set spine_width [expr {[info exists ::env(SPINE_WIDTH)] ? $::env(SPINE_WIDTH) : 24.0}]
set spine_density [expr {[info exists ::env(SPINE_DENSITY)] ? $::env(SPINE_DENSITY) : 50}]
create_blockage -max_density $spine_density -region [list \
  [expr {$middle - $spine_width / 2.0}] $core_y0 [expr {$middle + $spine_width / 2.0}] $core_y1]

source [file join [file dirname [info script]] clock_domains.tcl]

proc add_region {name box members} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "placement: %s holds %d registers in (%.1f %.1f) (%.1f %.1f)" $name [llength $members] {*}$box]
}

# registers behind a port, through buffers and inverters
proc port_registers {bterm} {
  set found {}
  set nets [list [$bterm getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net == "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$bterm getIoType] == "INPUT" && [$iterm isInputSignal]} {
        if {[is_register $inst]} {
          lappend found $inst
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
          lappend nets [[$inst findITerm Y] getNet]
        }
      } elseif {[$bterm getIoType] == "OUTPUT" && [$iterm isOutputSignal]} {
        if {[is_register $inst]} {
          lappend found $inst
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
          lappend nets [[$inst findITerm A] getNet]
        }
      }
    }
  }
  return $found
}

# port registers
# the input and output registers of each port stand in a strip at its pins, inside its band; cells
# outside the group are kept out of a region, so the strip is only as deep as the registers need at half density
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set die_y1 [expr {double([[$block getDieArea] yMax]) / $dbu}]
set band [expr {$die_y1 / 5.0}]
set site_width 0.054
set widths {valid 1 group 4 data 64}
set port_members {}
foreach bterm [$block getBTerms] {
  if {[regexp {^(cell|credit)_(in|out)_(valid|group|data)\[(\d+)\]$} [$bterm getName] -> - - field bit]} {
    set port [expr {$bit / [dict get $widths $field]}]
    foreach inst [port_registers $bterm] {
      dict set port_members $port [$inst getName] $inst
    }
  }
}
dict for {port members} $port_members {
  set top [expr {min($core_y1, $die_y1 - ($port % 5) * $band)}]
  set bottom [expr {max($core_y0, $die_y1 - ($port % 5 + 1) * $band)}]
  set area 0.0
  foreach inst [dict values $members] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set port_depth [expr {ceil($area / 0.5 / ($top - $bottom) / $site_width) * $site_width}]
  if {$port < 5} {
    set box [list $core_x0 $bottom [expr {$core_x0 + $port_depth}] $top]
  } else {
    set box [list [expr {$core_x1 - $port_depth}] $bottom $core_x1 $top]
  }
  add_region "port_$port" $box [dict values $members]
}

# free list and next-pointer array of each input (ENTRY_REGIONS=1): flow/entry_regions.tcl
if {[info exists ::env(ENTRY_REGIONS)] && $::env(ENTRY_REGIONS)} {
  source [file join [file dirname [info script]] entry_regions.tcl]
}
