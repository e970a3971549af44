# cell and credit ports of the routed tile against the clk_core edge at its pin, one corner a session
# env: PORT_DB, PORT_LIBS, PORT_SPEF, PORT_SDC (the func constraints without their driving cells)
foreach library $::env(PORT_LIBS) {
  read_liberty $library
}
read_db $::env(PORT_DB)
read_spef $::env(PORT_SPEF)

# constraints of the built tree
set ::clock_tree_built 1
read_sdc $::env(PORT_SDC)
# a load that the SDC sets after asking for clock arrivals reaches the reduced nets only once they are read again
read_spef $::env(PORT_SPEF)

# port delays of zero from the edge at the pin
# the SDC counts the port delays from the mean arrival at the registers, so they are set again against the
# clock itself, and source latency and uncertainty are taken out
set clock [get_clocks clk_core]
set inputs [get_ports {cell_in_* credit_in_*}]
set outputs [get_ports {cell_out_* credit_out_*}]
set_clock_latency -source 0 [all_clocks]
set_clock_uncertainty 0 [all_clocks]
unset_input_delay -clock $clock $inputs
unset_output_delay -clock $clock $outputs
set_input_delay 0 -clock $clock $inputs
set_output_delay 0 -clock $clock $outputs
set period [get_property $clock period]
puts [format "port timing period %.3f" $period]

# clock to pin
# every output has the same required time, so the worst path of each is its latest or earliest arrival
foreach {figure delay order} {late max -decreasing early min -increasing} {
  set ends [find_timing_paths -from $clock -to $outputs -path_delay $delay \
    -group_path_count [llength $outputs] -endpoint_path_count 1]
  if {[llength $ends] != [llength $outputs]} {
    error "port timing: [llength $ends] of [llength $outputs] outputs have a $delay path from clk_core"
  }
  set arrivals [lmap end $ends {
    list [get_property $end arrival] [get_full_name [get_property $end endpoint]] \
      [get_full_name [get_property $end startpoint]]
  }]
  lassign [lindex [lsort -real -index 0 $order $arrivals] 0] arrival port register
  puts [format "port timing %s %.3f %s %s" $figure $arrival $port $register]
}

# pin to register
foreach {figure delay} {setup max hold min} {
  set ends [find_timing_paths -from $inputs -to $clock -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] != 1} {
    error "port timing: [llength $ends] worst $delay paths from the inputs to clk_core"
  }
  set end [lindex $ends 0]
  set slack [get_property $end slack]
  puts [format "port timing %s %.3f %s %s" $figure [expr {$delay eq "max" ? $period - $slack : -$slack}] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}
