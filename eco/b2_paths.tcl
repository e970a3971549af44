source [file join [file dirname [info script]] load.tcl]
set block [ord::get_db_block]

# the worst paths of the change and of the reads and loop beside it, with every stage
set full_nets {}
set loop_nets {}
foreach inst [$block getInsts] {
  if {[regexp {^u_alloc\.gen_output\\\[\d+\\\]\.in_flight\\\[6\\\]\$} [$inst getName]]} {
    lappend full_nets [[[$inst findITerm QN] getNet] getName]
  } elseif {[regexp {^u_alloc\.open\\\[\d+\\\]\$} [$inst getName]]} {
    lappend loop_nets [[[$inst findITerm QN] getNet] getName]
  }
}
set full_outputs [get_pins -of_objects [get_nets $full_nets] -filter "direction == output"]
set loop_outputs [get_pins -of_objects [get_nets $loop_nets] -filter "direction == output"]
foreach {label scene delay options} [list \
    "receiver-full read" slow max [list -through $full_outputs -to [get_cells {u_csr.read_low*}]] \
    "receiver-full read" fast min [list -through $full_outputs -to [get_cells {u_csr.read_low*}]] \
    "OPEN read from the flags" slow max [list -through [get_pins eco_open_flag_*/Y]] \
    "allocation loop" slow max [list -through $loop_outputs -to [get_cells u_alloc*]] \
    "hold" fast min {} \
    "hold" slow min {}] {
  puts "paths: $label, $delay at $scene"
  report_checks -path_delay $delay -corner $scene {*}$options -format full_clock_expanded \
    -fields {capacitance slew fanout} -digits 1
}

# each net that B2 rerouted: its driver, routed length, load pins and slew at SS from the extraction,
# against the budget of its driver (x1 cells 25 um, BUFx2 60 um)
set dbu [$block getDbUnitsPerMicron]
set file [open $::env(B2_TOUCHED)]
set touched [split [string trim [read $file]] \n]
close $file
set out [open $::env(B2_NETS) w]
puts $out [format "%-22s %-18s %-9s %8s %7s %6s %9s" net driver cell routed budget loads "slew SS"]
foreach name $touched {
  set net [$block findNet $name]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    puts $out [format "%-22s %-18s" $name "(port or tie only)"]
    continue
  }
  set cell [regsub {_ASAP7.*$} [[[$driver getInst] getMaster] getName] {}]
  set budget [expr {[string match TIE* $cell] ? "-" : ([string match *x1 $cell] ? "25 um" : ([string equal $cell BUFx2] ? "60 um" : "-"))}]
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0.0 : double([$wire getLength]) / $dbu}]
  set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
  set slew [get_property $pin slew_max]
  puts $out [format "%-22s %-18s %-9s %6.1f um %7s %6d %6.1f ps" $name [[$driver getInst] getName] $cell $length $budget \
    [expr {[llength [$net getITerms]] - 1}] $slew]
}
close $out
