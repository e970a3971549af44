source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_ODB) $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
set stage $::env(REPORT_STAGE)
if {[info exists ::env(REPORT_SPEF)]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(REPORT_SPEF)
  }
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cells
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set counts {cells 0 hold 0 clock 0 slvt 0 fill 0}
set areas {cells 0.0 hold 0.0 macros 0.0 taps 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    dict set areas macros [expr {[dict get $areas macros] + $area}]
    continue
  }
  if {[string match TAPCELL* $name]} {
    dict set areas taps [expr {[dict get $areas taps] + $area}]
    continue
  }
  if {[regexp {^(FILLER|DECAP)} $name]} {
    dict incr counts fill
    continue
  }
  dict incr counts cells
  dict set areas cells [expr {[dict get $areas cells] + $area}]
  if {[string match *_SL $name]} {
    dict incr counts slvt
  }
  if {[string match hold* [$inst getName]]} {
    dict incr counts hold
    dict set areas hold [expr {[dict get $areas hold] + $area}]
  }
  if {[regexp {^(clkbuf|sram_clock_leaf)} [$inst getName]]} {
    dict incr counts clock
  }
}
puts [format "%s: cells %d (%.1f um2), utilization %.2f%%, SLVT %.1f%%, hold buffers %d (%.2f%% of cell area), clock buffers %d" \
  $stage [dict get $counts cells] [dict get $areas cells] \
  [expr {100.0 * ([dict get $areas cells] + [dict get $areas macros] + [dict get $areas taps]) / $core_area}] \
  [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}] [dict get $counts hold] \
  [expr {100.0 * [dict get $areas hold] / [dict get $areas cells]}] [dict get $counts clock]]

# timing by corner
foreach corner {slow fast} {
  foreach delay {max min} {
    set worst ""
    set total 0.0
    set failing 0
    foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 100000 -slack_max 0 -sort_by_slack] {
      if {$worst eq ""} {
        set worst [get_property $path slack]
      }
      set total [expr {$total + [get_property $path slack]}]
      incr failing
    }
    if {$worst eq ""} {
      set worst [get_property [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack] 0] slack]
    }
    puts [format "%s: %s %s worst slack %.1f ps, TNS %.1f ps, %d failing ends" $stage $corner \
      [expr {$delay eq "max" ? "setup" : "hold"}] $worst $total $failing]
  }
}
source [file join [file dirname [info script]] path_classes.tcl]
report_path_classes slow
report_checks -path_delay max -corner slow -group_path_count 1 -path_group clk_core -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -group_path_count 1 -path_group clk_core -fields {slew cap fanout} -digits 1

# clocks
report_clock_latency -digits 1
report_clock_skew -digits 1
report_clock_skew -hold -digits 1
set slew 0.0
foreach pin [get_pins -of_objects [all_registers] -filter "is_clock"] {
  set slew [expr {max($slew, [get_property $pin slew_max])}]
}
puts [format "%s: largest slew at a register clock pin %.1f ps" $stage $slew]

# data transitions between 100 and 150 ps at SS, which the 100 ps limit of revision B0 would repair
set slow_pins 0
set slow_nets {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin is_clock]} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {$slew > 100.0} {
    incr slow_pins
    dict set slow_nets [get_full_name [get_property $pin net]] 1
  }
}
puts [format "%s: %d pins on %d nets with a data transition over 100 ps" $stage $slow_pins [dict size $slow_nets]]
