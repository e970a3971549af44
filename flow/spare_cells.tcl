# spare groups (SPARE_GRID="columns rows"), sourced by scan_stitch.tcl once the chains are stitched, so
# that the spare flops stay out of them. A group stands at the middle of each cell of the grid over the
# core; a point on an SRAM or its halo moves to the nearest side within the core, and legalization takes
# the group into the rows around it. Every input is tied low by the group's own tie cell, the flop's
# clock too, and the outputs stay open. The flop is left without dont_touch, because a dont_touch
# register stops the clock tree builder
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
lassign $::env(SPARE_GRID) columns rows
set clearance [expr {round(2.0 * $dbu)}]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
      [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
  }
}

proc region_at {x y} {
  foreach region [[ord::get_db_block] getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        return $region
      }
    }
  }
  return NULL
}

set roles {
  inv0 INVx1_ASAP7_75t_L inv1 INVx1_ASAP7_75t_L nand0 NAND2x1_ASAP7_75t_L nand1 NAND2x1_ASAP7_75t_L
  nor0 NOR2x1_ASAP7_75t_L nor1 NOR2x1_ASAP7_75t_L aoi AOI22x1_ASAP7_75t_L oai OAI22x1_ASAP7_75t_L
  buf BUFx2_ASAP7_75t_L flop DFFHQNx1_ASAP7_75t_L
}
set group_width [[[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] getWidth]
foreach {role master} $roles {
  incr group_width [[[ord::get_db] findMaster $master] getWidth]
}

set count 0
set in_regions 0
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {round([$core xMin] + ($column + 0.5) * [$core dx] / $columns)}]
    set y [expr {round([$core yMin] + ($row + 0.5) * [$core dy] / $rows)}]
    foreach box $macros {
      lassign $box left bottom right top
      if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} {
        continue
      }
      set moves [lsort -integer -index 2 [list \
        [list $left $y [expr {$x - $left}]] [list $right $y [expr {$right - $x}]] \
        [list $x $bottom [expr {$y - $bottom}]] [list $x $top [expr {$top - $y}]]]]
      foreach move $moves {
        lassign $move new_x new_y
        if {$new_x > [$core xMin] && $new_x < [$core xMax] && $new_y > [$core yMin] && $new_y < [$core yMax]} {
          set x $new_x
          set y $new_y
          break
        }
      }
    }
    set x [expr {max([$core xMin], min($x - $group_width / 2, [$core xMax] - $group_width))}]

    set name [format spare_%02d $count]
    set low [odb::dbNet_create $block ${name}_low]
    set members {}
    foreach {role master} [list tie TIELOx1_ASAP7_75t_L {*}$roles] {
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_$role]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {$role eq "tie" && [$mterm getIoType] eq "OUTPUT"} {
          $iterm connect $low
        } elseif {$role ne "tie" && [$mterm getIoType] eq "INPUT"} {
          $iterm connect $low
        }
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr x [[$inst getMaster] getWidth]
      if {$role ne "flop"} {
        $inst setDoNotTouch 1
      }
      lappend members $inst
    }
    $low setDoNotTouch 1

    # a group on a region joins it, so that legalization keeps it there
    set region [region_at [expr {$x - $group_width / 2}] $y]
    if {$region ne "NULL"} {
      set group [lindex [$region getGroups] 0]
      foreach inst $members {
        $group addInst $inst
      }
      incr in_regions
    }
    incr count
  }
}
global_connect
puts "spare cells: $count groups of [expr {[llength $roles] / 2}] cells and a tie, [expr {$count * $group_width / double($dbu)}] um of row width, $in_regions of them in regions"
