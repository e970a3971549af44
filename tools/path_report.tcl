# Worst paths into the allocator and the crossbar, and the crossbar's longest routed nets, for the run
# record. One corner a session: the Liberty files given are that corner's.
# env: PATHS_ODB, PATHS_LIBS, PATHS_SDC, PATHS_SPEF
read_db $::env(PATHS_ODB)
foreach lib $::env(PATHS_LIBS) {
  read_liberty $lib
}
read_sdc $::env(PATHS_SDC)
read_spef $::env(PATHS_SPEF)
set_propagated_clock [all_clocks]

# allocation loop and crossbar
foreach {unit pattern} {allocator u_alloc.* crossbar u_xbar.*} {
  set ends [get_pins -of_objects [get_cells $pattern -filter "is_sequential == true"] -filter "direction == input"]
  puts "paths: worst setup path into the $unit registers"
  report_checks -to $ends -path_delay max -fields {fanout cap slew} -digits 1
}

# crossbar nets, routed length against the Manhattan extent of their pins
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rows {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set in_xbar 0
  foreach iterm [$net getITerms] {
    if {[string match u_xbar.* [[$iterm getInst] getName]]} {
      set in_xbar 1
      break
    }
  }
  set wire [$net getWire]
  if {!$in_xbar || $wire eq "NULL"} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set extent [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  lappend rows [list [$net getName] [expr {[$wire getLength] / double($dbu)}] $extent [llength [$net getITerms]] $driver]
}
puts "paths: [llength $rows] routed nets touch the crossbar"
puts [format "%-12s %10s %10s %6s %5s  %s" net routed_um extent_um ratio pins driver]
foreach row [lrange [lsort -real -decreasing -index 1 $rows] 0 9] {
  lassign $row name length extent pins driver
  puts [format "%-12s %10.1f %10.1f %6.2f %5d  %s" $name $length $extent [expr {$extent > 0 ? $length / $extent : 0}] $pins $driver]
}
