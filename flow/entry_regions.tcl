# free list and next-pointer array of each input (ENTRY_REGIONS=1), sourced by placement.tcl
# the registers of u_ingress's free_entry and next_entry and their logic stand in a box level with the
# SRAM's address pins, from the end of the half-density strip before its pin edge towards the spine. The
# box takes the SRAM's height within the SRAM's own halo, cut back where another SRAM's halo lies in its
# way, so that no two boxes meet, and is as wide as the cells need at ENTRY_REGION_DENSITY (default 0.75;
# at 0.65 the inner boxes reached the spine's edge, and the placement's global route overflowed by 139
# tracks against 41). The boxes guide global placement alone, and detail_place.tcl removes them
set density [expr {[info exists ::env(ENTRY_REGION_DENSITY)] ? $::env(ENTRY_REGION_DENSITY) : 0.75}]
set buffer_room 4.0

set entry_srams {}
set entry_registers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} {
    if {![regexp {(\d+)[^0-9]*ingress} $name -> port]} {
      error "entry regions: no ingress port in the name of $name"
    }
    dict set entry_srams $port $inst
  } elseif {[regexp {(\d+)[^0-9]*u_ingress\.(free_entry|next_entry)} $name -> port] && [is_register $inst]} {
    dict lappend entry_registers $port $inst
  }
}

# logic of the arrays
# the netlist is flat, so the write multiplexers, enables and read trees are found by connection: a cell
# joins when every load of its outputs is in the group, or when it takes an input from the group and no
# more inputs from outside, where nets of eight loads or more (selects, write data) are not counted. A
# box that held the registers alone would keep out their 5,000 or so cells of logic, whose wires to the
# registers then overflowed the global route around every box
proc array_logic {registers} {
  set in_group {}
  foreach inst $registers {
    dict set in_group [$inst getName] 1
  }
  set logic {}
  set frontier $registers
  while {[llength $frontier] > 0} {
    set candidates {}
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
          continue
        }
        set pins [$net getITerms]
        if {[llength $pins] > 64} {
          continue
        }
        foreach pin $pins {
          set candidate [$pin getInst]
          if {![dict exists $in_group [$candidate getName]]} {
            dict set candidates [$candidate getName] $candidate
          }
        }
      }
    }
    set frontier {}
    dict for {name candidate} $candidates {
      set master [$candidate getMaster]
      if {[$master isBlock] || [is_register $candidate] || [regexp {^(ICG|TIE)} [$master getName]]} {
        continue
      }
      set outputs 0
      set outside_loads 0
      set from_group 0
      set from_outside 0
      foreach iterm [$candidate getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
          continue
        }
        if {[$iterm isOutputSignal]} {
          foreach pin [$net getITerms] {
            if {[$pin isInputSignal]} {
              incr outputs
              incr outside_loads [expr {![dict exists $in_group [[$pin getInst] getName]]}]
            }
          }
          incr outside_loads [llength [$net getBTerms]]
        } elseif {[$iterm isInputSignal]} {
          set driver [net_driver $net]
          if {$driver ne "NULL" && [dict exists $in_group [[$driver getInst] getName]]} {
            incr from_group
          } elseif {[llength [$net getITerms]] <= 8} {
            incr from_outside
          }
        }
      }
      if {($outputs > 0 && $outside_loads == 0) || ($from_group > 0 && $from_group >= $from_outside)} {
        dict set in_group $name 1
        lappend logic $candidate
        lappend frontier $candidate
      }
    }
  }
  return $logic
}

# each SRAM with its halo, as the floorplan's hard blockage over it gives it
set halo_boxes {}
dict for {port inst} $entry_srams {
  set box [$inst getBBox]
  foreach blockage [$block getBlockages] {
    set cover [$blockage getBBox]
    if {[$blockage getMaxDensity] == 0 && [$cover xMin] <= [$box xMin] && [$cover yMin] <= [$box yMin]
        && [$cover xMax] >= [$box xMax] && [$cover yMax] >= [$box yMax]} {
      dict set halo_boxes $port [lmap value [list [$cover xMin] [$cover yMin] [$cover xMax] [$cover yMax]] \
        {expr {double($value) / $dbu}}]
    }
  }
  if {![dict exists $halo_boxes $port]} {
    error "entry regions: no blockage covers the SRAM of port $port"
  }
}

dict for {port inst} $entry_srams {
  set registers [dict get $entry_registers $port]
  set logic [array_logic $registers]
  set area 0.0
  foreach member [concat $registers $logic] {
    set master [$member getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }

  # address pins
  set pin_ys {}
  foreach iterm [$inst getITerms] {
    if {[string match {[rw]addr_in*} [[$iterm getMTerm] getName]]} {
      set pin_box [$iterm getBBox]
      lappend pin_ys [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
    }
  }
  set pin_y [expr {[tcl::mathop::+ {*}$pin_ys] / [llength $pin_ys]}]

  # the box, widened once after its height is cut
  lassign [dict get $halo_boxes $port] sram_x0 sram_y0 sram_x1 sram_y1
  set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
  for {set round 0} {$round < 2} {incr round} {
    set width [expr {ceil($area / $density / $height / $site_width) * $site_width}]
    if {$port < 5} {
      set x0 [expr {$sram_x1 + $buffer_room}]
      set x1 [expr {$x0 + $width}]
    } else {
      set x1 [expr {$sram_x0 - $buffer_room}]
      set x0 [expr {$x1 - $width}]
    }
    set low [expr {max($core_y0, $sram_y0)}]
    set high [expr {min($core_y1, $sram_y1)}]
    dict for {other other_box} $halo_boxes {
      lassign $other_box left bottom right top
      if {$other == $port || $right <= $x0 || $left >= $x1} {
        continue
      }
      if {$top <= $pin_y} {
        set low [expr {max($low, $top)}]
      } elseif {$bottom >= $pin_y} {
        set high [expr {min($high, $bottom)}]
      } else {
        error "entry regions: the SRAM of port $other lies across the address pins of port $port"
      }
    }
    set y0 [expr {max($low, min($pin_y - $height / 2.0, $high - $height))}]
    set y1 [expr {min($high, $y0 + $height)}]
    set height [expr {$y1 - $y0}]
  }

  set region [odb::dbRegion_create $block "entries_$port"]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region "entries_$port"]
  foreach member [concat $registers $logic] {
    $group addInst $member
  }
  puts [format "entry regions: port %d, %d registers and %d cells of logic (%.1f um2) in (%.1f %.1f) (%.1f %.1f)" \
    $port [llength $registers] [llength $logic] $area $x0 $y0 $x1 $y1]
}
