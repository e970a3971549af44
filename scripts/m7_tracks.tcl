# reserved M7 tracks of a routed tile, as the floorplan's reservation script lays them on this database
# env: M7_DB, M7_RESERVE (the reservation script), M7_TRACKS (file written)
read_db $::env(M7_DB)

proc m7_obstructions {} {
  set boxes {}
  foreach obstruction [[ord::get_db_block] getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M7"} {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $boxes]
}

# the script is run again on the routed database, and must reserve the tracks that the database's own
# obstructions still reserve, where it holds any; their height may differ where the script changed after routing
set kept [m7_obstructions]
foreach obstruction [[ord::get_db_block] getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} {
    odb::dbObstruction_destroy $obstruction
  }
}
source $::env(M7_RESERVE)
set made [m7_obstructions]
if {![llength $made]} {
  error "m7 tracks: the reservation script made no M7 obstruction"
}
set kept_x [lmap box $kept {list [lindex $box 0] [lindex $box 2]}]
set made_x [lmap box $made {list [lindex $box 0] [lindex $box 2]}]
if {[llength $kept] && $kept_x ne $made_x} {
  error "m7 tracks: the database's [llength $kept] M7 obstructions reserve other tracks than the [llength $made] of the script"
}
if {[llength $kept] && $kept ne $made} {
  puts [format "m7 tracks: the database's obstructions span y %s to %s, the script's %s to %s" \
    [lindex $kept 0 1] [lindex $kept 0 3] [lindex $made 0 1] [lindex $made 0 3]]
}

# tracks whose wire lies wholly inside an obstruction
set block [ord::get_db_block]
set m7 [[[ord::get_db] getTech] findLayer M7]
set half_width [expr {[$m7 getWidth] / 2}]
lassign [[$block findTrackGrid $m7] getGridPatternX 0] origin count step
set die [$block getDieArea]
set out [open $::env(M7_TRACKS) w]
puts $out "units [$block getDbUnitsPerMicron]"
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
puts $out "core [[$block getCoreArea] xMin] [[$block getCoreArea] yMin] [[$block getCoreArea] xMax] [[$block getCoreArea] yMax]"
puts $out "grid $origin $count $step"
puts $out "obstructions [llength $made] (database [llength $kept])"
set tracks 0
for {set index 0} {$index < $count} {incr index} {
  set x [expr {$origin + $index * $step}]
  foreach box $made {
    lassign $box x0 y0 x1 y1
    if {$x - $half_width >= $x0 && $x + $half_width <= $x1} {
      puts $out "track $x $y0 $y1"
      incr tracks
      break
    }
  }
}
close $out
puts "m7 tracks: $tracks reserved tracks in [llength $made] obstructions, [llength $kept] held by the database"
