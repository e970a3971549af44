source [file join [file dirname [info script]] load.tcl]
set db [ord::get_db]
set block [ord::get_db_block]

# B0's cells and fillers
set start_cells [dict create]
set fillers {}
set file [open $::env(B1_START)]
while {[gets $file line] >= 0} {
  if {[lindex $line 0] eq "filler"} {
    lappend fillers [lrange $line 1 end]
  } else {
    dict set start_cells [lindex $line 1] [lrange $line 2 end]
  }
}
close $file

# detailed route
set drc_report $::env(REPORTS_DIR)/6_b1_drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
if {![design_is_routed]} {
  error "b1: the design has unrouted nets"
}
if {[file size $drc_report] > 0} {
  error "b1: the router left violations, see $drc_report"
}
check_antennas -report_file $::env(REPORTS_DIR)/6_b1_antennas.log

# changed cells
set added {}
set resized {}
set moved {}
set current [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set current $name 1
  if {![dict exists $start_cells $name]} {
    lappend added $inst
    continue
  }
  lassign [dict get $start_cells $name] master x y
  if {$master ne [[$inst getMaster] getName]} {
    lappend resized $inst
  }
  if {[list $x $y] ne [$inst getLocation]} {
    lappend moved $inst
  }
}
set removed [lmap name [dict keys $start_cells] {expr {[dict exists $current $name] ? [continue] : $name}}]

# fill
# B0's fillers go back wherever no new, resized or moved cell stands, and only the gaps left get new ones
set taken [dict create]
foreach inst [concat $added $resized $moved] {
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
foreach filler $fillers {
  lassign $filler name master_name orient x y
  set master [$db findMaster $master_name]
  set right [expr {$x + [$master getWidth]}]
  set free 1
  if {[dict exists $taken $y]} {
    foreach span [dict get $taken $y] {
      if {$x < [lindex $span 1] && $right > [lindex $span 0]} {
        set free 0
        break
      }
    }
  }
  if {$free} {
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
  }
}
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement -verbose
set new_fillers [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] ECO_FILLER_*]]

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -mode func $::env(RESULTS_DIR)/6_1_fill.sdc

# counts
set names [lmap inst $added {$inst getName}]
set spares [llength [lsearch -all -glob $names spare_*]]
set hold_buffers [llength [lsearch -all -regexp $names {^eco_hold\d+$}]]
set patch [llength [lsearch -all -regexp $names {^eco_(open_|read_|output_)}]]
set others [expr {[llength $added] - $spares - $hold_buffers - $patch}]
set out [open $::env(B1_COUNTS) w]
puts $out [format "instances added    %5d (%d patch cells, %d spare cells, %d hold buffers, %d repair buffers)" \
  [llength $added] $patch $spares $hold_buffers $others]
puts $out [format "instances resized  %5d" [llength $resized]]
puts $out [format "instances moved    %5d" [llength $moved]]
puts $out [format "instances removed  %5d (%s)" [llength $removed] [join $removed {, }]]
set file [open $::env(B1_TOUCHED)]
puts $out [format "nets rerouted      %5d" [llength [split [string trim [read $file]] \n]]]
close $file
puts $out [format "fillers kept       %5d of %d, %d new" $restored [llength $fillers] $new_fillers]
close $out

set out [open $::env(B1_CHANGES) w]
foreach {kind cells} [list added $added resized $resized moved $moved] {
  foreach inst $cells {
    set name [$inst getName]
    set was [expr {[dict exists $start_cells $name] ? [dict get $start_cells $name] : "-"}]
    puts $out "$kind $name [[$inst getMaster] getName] [$inst getLocation] was $was"
  }
}
foreach name $removed {
  puts $out "removed $name [dict get $start_cells $name]"
}
close $out
