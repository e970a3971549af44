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
set srams [get_cells -filter "ref_name == fakeregfile_64x64" *]
group_path -name port_input -from [all_inputs]
group_path -name port_output -to [all_outputs]
group_path -name sram_read -from $srams
group_path -name sram_write -to $srams
group_path -name allocator -from [get_cells -quiet u_alloc.*] -to [get_cells -quiet u_alloc.*]

puts [format "placed: slow corner worst slack %.1f ps, total negative slack %.1f ps" \
  [worst_slack -max -corner slow] [total_negative_slack -max -corner slow]]
foreach group {port_input port_output sram_read sram_write allocator clk_core clk_csr} {
  set paths [find_timing_paths -path_group $group -group_path_count 1 -sort_by_slack]
  foreach path $paths {
    puts [format "class %-12s worst slack %8.1f ps  %s -> %s" $group [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
report_checks -path_delay max -corner slow -group_path_count 2 -fields {slew cap fanout} -digits 1

# congestion
if {![info exists ::env(LAYOUT_GLOBAL_ROUTE)] || $::env(LAYOUT_GLOBAL_ROUTE)} {
  set report $::env(REPORTS_DIR)/3_congestion.rpt
  global_route -allow_congestion -congestion_report_file $report
  set middle [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
  set spine 0
  set total 0
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[regexp {bbox = \( *([0-9.]+), *([0-9.]+) *\) - \( *([0-9.]+), *([0-9.]+)} $line -> x0 y0 x1 y1]} {
      incr total
      if {abs(($x0 + $x1) / 2.0 - $middle) <= 12.0} {
        incr spine
      }
    }
  }
  close $file
  puts "congestion: $total congested global-route cells, $spine of them over the spine"
}
