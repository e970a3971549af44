source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# utilization
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE_SPACER}} {
    set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
puts [format "placed: %d instances, utilization %.2f%%" [llength [$block getInsts]] [expr {100.0 * $used / $core_area}]]

# path classes
puts [format "placed: slow corner worst slack %.1f ps, total negative slack %.1f ps" \
  [worst_slack -max -corner slow] [total_negative_slack -max -corner slow]]
source [file join [file dirname [info script]] path_classes.tcl]
report_path_classes slow
report_checks -path_delay max -corner slow -group_path_count 2 -fields {slew cap fanout} -digits 1

# congestion
set report $::env(REPORTS_DIR)/3_congestion.rpt
global_route -allow_congestion -congestion_report_file $report
set middle [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set spine_half [expr {([info exists ::env(SPINE_WIDTH)] ? $::env(SPINE_WIDTH) : 24.0) / 2.0}]
set spine 0
set total 0
set overflow 0
set spine_overflow 0
set file [open $report]
foreach line [split [read $file] "\n"] {
  if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage]} {
    set excess [expr {$usage - $capacity}]
  }
  if {[regexp {bbox = \( *([0-9.]+), *([0-9.]+) *\) - \( *([0-9.]+), *([0-9.]+)} $line -> x0 y0 x1 y1]} {
    incr total
    incr overflow $excess
    if {abs(($x0 + $x1) / 2.0 - $middle) <= $spine_half} {
      incr spine
      incr spine_overflow $excess
    }
  }
}
close $file
puts "congestion: $total congested global-route cells with $overflow tracks of overflow, $spine of them over the spine with $spine_overflow"
