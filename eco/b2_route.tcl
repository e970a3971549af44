source [file join [file dirname [info script]] load.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# detailed route of the nets that the mapping stage opened, on their layers
set file [open $::env(B2_TOUCHED)]
set ::b2_layer_nets [split [string trim [read $file]] \n]
close $file
source $::env(B2_NET_LAYERS)
set drc_report $::env(REPORTS_DIR)/6_b2_drc.rpt
source $::env(B2_DETAILED_ROUTE)
if {![design_is_routed]} {
  error "b2: the design has unrouted nets"
}
if {[file size $drc_report] > 0} {
  error "b2: the router left violations, see $drc_report"
}
check_antennas -report_file $::env(REPORTS_DIR)/6_b2_antennas.log

# B1's cells, fill included, against the routed database
set start [dict create]
set file [open $::env(B2_START)]
while {[gets $file line] >= 0} {
  dict set start [lindex $line 0] [lrange $line 1 end]
}
close $file
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name]} {
    incr added
    continue
  }
  lassign [dict get $start $name] master x y orient
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
  if {[list $x $y] ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    incr moved
  }
}
set removed [expr {[dict size $start] - ([llength [$block getInsts]] - $added)}]

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -mode func $::env(RESULTS_DIR)/6_1_fill.sdc

# counts, and each rerouted net's length by layer
set touched $::b2_layer_nets
set out [open $::env(B2_COUNTS) w]
puts $out [format "cells added        %5d" $added]
puts $out [format "cells removed      %5d" $removed]
puts $out [format "cells resized      %5d" $resized]
puts $out [format "cells moved        %5d" $moved]
puts $out [format "nets rerouted      %5d" [llength $touched]]
close $out
set out [open $::env(B2_WIRES) w]
foreach name $touched {
  set wire [[$block findNet $name] getWire]
  set length [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
  puts $out [format "%-34s %7.1f um" $name [expr {double($length) / $dbu}]]
}
close $out
if {$added + $removed + $resized + $moved > 0} {
  error "b2: $added cells added, $removed removed, $resized resized, $moved moved"
}
