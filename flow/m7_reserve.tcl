set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set layer [[[ord::get_db] getTech] findLayer M7]
set grid [$block findTrackGrid $layer]
lassign [$grid getGridPatternX 0] origin count step
set half_width [expr {[$layer getWidth] / 2}]

# a third of the M7 tracks over the core, in groups of 8 of every 24, is kept for the buses of the
# level above; the obstructions block signal routing only, so the grid's M7 straps stay as built.
# They run over the die's full height, because the buses cross the margins between core and die
# edge too, and the router otherwise detours through them
set group 8
set period 24
set first [expr {([$core xMin] - $origin + $step - 1) / $step}]
set last [expr {([$core xMax] - $origin) / $step}]
set blocked 0
for {set track $first} {$track + $group - 1 <= $last} {incr track $period} {
  set x0 [expr {$origin + $track * $step - $half_width}]
  set x1 [expr {$origin + ($track + $group - 1) * $step + $half_width}]
  create_obstruction -layer M7 -except_pg -region [list \
    [expr {double($x0) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
    [expr {double($x1) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
  incr blocked $group
}
puts [format "m7 reserve: %d of %d tracks over the core (%.1f%%)" $blocked [expr {$last - $first + 1}] \
  [expr {100.0 * $blocked / ($last - $first + 1)}]]
