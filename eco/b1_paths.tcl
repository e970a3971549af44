source [file join [file dirname [info script]] load.tcl]

# the worst paths of the change and of the loop beside it, with every stage
set read_ends [get_pins -of_objects [get_nets eco_read_next_*] -filter "direction == output"]
set flag_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^u_alloc\.open\\\[\d+\\\]\$} [$inst getName]]} {
    lappend flag_nets [[[$inst findITerm QN] getNet] getName]
  }
}
set flag_outputs [get_pins -of_objects [get_nets $flag_nets] -filter "direction == output"]
foreach {label scene delay options} [list \
    "OPEN read from the flags" slow max [list -through [get_pins eco_open_flag_*/Y]] \
    "OPEN read from the held address" slow max [list -from [get_cells {*held_address*}] -through $read_ends] \
    "allocation loop" slow max [list -through $flag_outputs -to [get_cells u_alloc*]] \
    "hold" fast min {} \
    "hold" slow min {}] {
  puts "paths: $label, $delay at $scene"
  report_checks -path_delay $delay -corner $scene {*}$options -format full_clock_expanded \
    -fields {capacitance slew fanout} -digits 1
}
