source [file join [file dirname [info script]] load.tcl]
set db [ord::get_db]
set block [ord::get_db_block]

# start state
set start_cells [dict create]
set fillers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    lappend fillers [list [$inst getName] [$master getName] [$inst getOrient] {*}[$inst getLocation]]
  } else {
    dict set start_cells [$inst getName] [list [$master getName] {*}[$inst getLocation]]
  }
}

remove_fillers
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# data transitions
# 5% is kept in hand, because the new nets are timed on estimates until they are routed
repair_design -slew_margin 5

# scan enable tree
# scan_en is a constant in both modes, so the repairs see no transition on its tree, and the tree is
# dont_touch; with the case lifted, a tree pin over 95 ps gets a buffer half-way from its driver
unset_case_analysis [get_ports scan_en]
set tree_nets [get_nets -of_objects [get_pins scan_en_buffer_*/Y]]
set slow_pins {}
foreach pin [get_pins -of_objects $tree_nets -filter "direction == input"] {
  if {[get_property $pin slew_max] > 95.0} {
    puts "eco: [get_full_name $pin] at [format %.1f [get_property $pin slew_max]] ps"
    lappend slow_pins $pin
  }
}
set dbu [$block getDbUnitsPerMicron]
set index 0
foreach pin $slow_pins {
  set net [get_nets -of_objects $pin]
  set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
  set load_box [[sta::sta_to_db_pin $pin] getBBox]
  set driver_box [[sta::sta_to_db_pin $driver] getBBox]
  set x [expr {([$load_box xCenter] + [$driver_box xCenter]) / 2.0 / $dbu}]
  set y [expr {([$load_box yCenter] + [$driver_box yCenter]) / 2.0 / $dbu}]
  set load [get_cells -of_objects $pin]
  unset_dont_touch $net
  unset_dont_touch $load
  set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [list $pin] -location [list $x $y] \
    -buffer_name scan_en_buffer_eco -net_name scan_en_eco]
  set buffer_net [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
  [sta::sta_to_db_inst $buffer] rename scan_en_buffer_eco_$index
  [sta::sta_to_db_net $buffer_net] rename scan_en_eco_$index
  set_dont_touch $net
  set_dont_touch $load
  set_dont_touch $buffer
  set_dont_touch $buffer_net
  incr index
}
set_case_analysis 0 [get_ports scan_en]

# hold
# A0 was repaired 10 ps beyond its own uncertainty, so most ends meet the doubled uncertainty as they
# stand; the router's hold repair, which pads only the ends under the margin, is a script of its own
source $::env(ECO_HOLD_REPAIR)
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] && [regexp {^hold\d+$} [$inst getName]]} {
    $inst rename eco_[$inst getName]
  }
}

# placement of new and resized cells
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start_cells $name]
      && [lindex [dict get $start_cells $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# changed cells
set added {}
set resized {}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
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

# wires of touched nets
set touched [dict create]
foreach inst [concat $added $resized $moved] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# detailed route
set drc_report $::env(REPORTS_DIR)/6_eco_drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}
if {[file size $drc_report] > 0} {
  error "eco: the router left violations, see $drc_report"
}
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log

# fill
# the fillers of A0 go back wherever no new, resized or moved cell stands, and only the gaps left
# get new ones, so that the fill of the tile stays as it was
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
set hold_buffers [llength [lsearch -all -regexp [lmap inst $added {$inst getName}] {^eco_hold\d+$}]]
set tree_buffers [llength [lsearch -all -glob [lmap inst $added {$inst getName}] scan_en_buffer_eco_*]]
set out [open $::env(ECO_COUNTS) w]
puts $out [format "instances added    %5d (%d hold buffers, %d transition buffers, %d on the scan enable tree)" \
  [llength $added] $hold_buffers [expr {[llength $added] - $hold_buffers - $tree_buffers}] $tree_buffers]
puts $out [format "instances resized  %5d" [llength $resized]]
puts $out [format "instances moved    %5d" [llength $moved]]
puts $out [format "nets rerouted      %5d" [dict size $touched]]
puts $out [format "fillers kept       %5d of %d, %d new" $restored [llength $fillers] $new_fillers]
close $out

set out [open $::env(ECO_CHANGES) w]
foreach {kind cells} [list added $added resized $resized moved $moved] {
  foreach inst $cells {
    set name [$inst getName]
    set was [expr {[dict exists $start_cells $name] ? [dict get $start_cells $name] : "-"}]
    puts $out "$kind $name [[$inst getMaster] getName] [$inst getLocation] was $was"
  }
}
close $out
