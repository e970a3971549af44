# static drop of the floorplan's grid at the four registrations of the bump grid (flow/bumps.tcl), with
# the currents of the legalized placement. The powers are those that sign-off read for A0 on the
# workload, the same netlist at the same clock: each SRAM draws DROP_SRAM_MW (A0: 45.7 mW in its ten
# SRAMs, the 2.5 mW that sign-off counts for each included), and the logic's switching activity is set
# so that its power at the slow corner equals DROP_LOGIC_MW (A0: 66.3 mW less 45.7 mW). The placement
# has no clock tree, so the tree's power is spread over the logic.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source [file join [file dirname [info script]] layer_rc.tcl]
source [file join [file dirname [info script]] bumps.tcl]
estimate_parasitics -placement

set corner [sta::find_corner slow]
set volts 0.63
set sram_w [expr {$::env(DROP_SRAM_MW) / 1000.0}]
set target_w [expr {$::env(DROP_LOGIC_MW) / 1000.0}]
set block [ord::get_db_block]
set srams [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}}]

# logic power at two activities, the macros' share taken out, and the activity that gives the target
proc logic_power {activity srams corner} {
  set_power_activity -global -activity $activity
  set total [lindex [sta::design_power $corner] 3]
  set macros 0.0
  foreach name $srams {
    set macros [expr {$macros + [lindex [sta::instance_power [sta::find_instance $name] $corner] 3]}]
  }
  return [expr {$total - $macros}]
}
set low [logic_power 0.1 $srams $corner]
set high [logic_power 0.2 $srams $corner]
set activity [expr {0.1 + ($target_w - $low) * 0.1 / ($high - $low)}]
set logic [logic_power $activity $srams $corner]
foreach name $srams {
  set_pdnsim_inst_power -inst $name -power $sram_w -corner slow
}
puts [format "drop floorplan: activity %.3f gives %.2f mW of logic, and %d SRAMs %.1f mW each" \
  $activity [expr {1000 * $logic}] [llength $srams] [expr {1000 * $sram_w}]]

set_pdnsim_net_voltage -net VDD -voltage $volts -corner slow
set_pdnsim_net_voltage -net VSS -voltage 0.0 -corner slow
set out $::env(DROP_OUT)
file mkdir $out
foreach registration {{0 0} {25 0} {0 25} {25 25}} {
  set tag "x[lindex $registration 0]y[lindex $registration 1]"
  foreach rail {VDD VSS} {
    lassign [bump_feed_points $rail {*}$registration] bumps points
    set vsrc [file join $out "${tag}_$rail.vsrc"]
    set file [open $vsrc w]
    foreach point $points {
      puts $file [format "%.3f, %.3f, 1.0, %.3f" {*}$point [expr {$rail eq "VDD" ? $volts : 0.0}]]
    }
    close $file
    set voltages [file join $out "${tag}_$rail.csv"]
    analyze_power_grid -net $rail -corner slow -vsrc $vsrc -voltage_file $voltages
    # worst pin voltage from the written file: the largest distance from the rail's own voltage
    set worst 0.0
    set file [open $voltages]
    gets $file
    while {[gets $file line] >= 0} {
      set fields [split $line ,]
      set voltage [lindex $fields end]
      if {![string is double -strict $voltage]} {
        continue
      }
      set drop [expr {$rail eq "VDD" ? $volts - $voltage : $voltage}]
      set worst [expr {max($worst, $drop)}]
    }
    close $file
    puts [format "drop floorplan: registration (%s) %s %d bumps, %d feed points, worst drop %.2f mV (%.2f%%)" \
      $registration $rail $bumps [llength $points] [expr {1000 * $worst}] [expr {100 * $worst / $volts}]]
  }
}
