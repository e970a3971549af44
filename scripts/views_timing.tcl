# one corner and one mode of the routed tile a session, so that no other corner's delays can reach the
# written model
# env: VIEW_TASK (extract, model, sdc or ports), VIEW_LIBS, either VIEW_DB and VIEW_SPEF or VIEW_NETLIST
# and VIEW_TOP (a wrapper around the model), VIEW_SDC for every task but extract, and by task VIEW_RULES
# (extract), VIEW_MODEL (model), VIEW_SDC_OUT (sdc), VIEW_INPUT and VIEW_OUTPUT (ports)
foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
if {[info exists ::env(VIEW_NETLIST)]} {
  read_verilog $::env(VIEW_NETLIST)
  link_design $::env(VIEW_TOP)
  set ::env(VIEW_SPEF) ""
} else {
  read_db $::env(VIEW_DB)
}

# parasitics
# the platform has one set of extraction rules, so every corner extracts the same parasitics
if {$::env(VIEW_TASK) eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(VIEW_RULES)
  write_spef $::env(VIEW_SPEF)
  exit
}
if {$::env(VIEW_SPEF) ne ""} {
  read_spef $::env(VIEW_SPEF)
}

# constraints of the built tree
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
# a load that the SDC sets after asking for clock arrivals reaches the reduced nets only once they are read again
if {$::env(VIEW_SPEF) ne ""} {
  read_spef $::env(VIEW_SPEF)
}

switch $::env(VIEW_TASK) {
  model {
    # the model carries the tree's insertion delay, so no source latency may come on top
    set_clock_latency -source 0 [all_clocks]
    puts [format "views: %s from %s, clk_core period %.1f ps" [file tail $::env(VIEW_MODEL)] $::env(VIEW_SDC) \
      [get_property [get_clocks clk_core] period]]
    write_timing_model -library_name [file rootname [file tail $::env(VIEW_MODEL)]] \
      -cell_name [current_design] $::env(VIEW_MODEL)
  }

  sdc {
    write_sdc $::env(VIEW_SDC_OUT)
  }

  ports {
    # the port pair on the terms of a timing model: no clock uncertainty, which the level above
    # adds, and port delays of zero against the clock's edge at its port
    set clock [get_clocks clk_core]
    set period [get_property $clock period]
    set_clock_uncertainty 0 [all_clocks]
    set input [get_ports $::env(VIEW_INPUT)]
    set output [get_ports $::env(VIEW_OUTPUT)]
    unset_input_delay -clock $clock $input
    unset_output_delay -clock $clock $output
    set_input_delay 0 -clock $clock $input
    set_output_delay 0 -clock $clock $output

    proc worst {args} {
      set ends [find_timing_paths {*}$args -group_path_count 1]
      if {[llength $ends] != 1} {
        error "ports: no path for $args"
      }
      return [lindex $ends 0]
    }
    foreach edge {rise fall} {
      set setup [worst -${edge}_from $input -path_delay max]
      set hold [worst -${edge}_from $input -path_delay min]
      set late [worst -${edge}_to $output -path_delay max]
      set early [worst -${edge}_to $output -path_delay min]
      puts [format "ports setup %s %s %.3f %s" $::env(VIEW_INPUT) $edge \
        [expr {$period - [get_property $setup slack]}] [get_full_name [get_property $setup endpoint]]]
      puts [format "ports hold %s %s %.3f %s" $::env(VIEW_INPUT) $edge \
        [expr {-[get_property $hold slack]}] [get_full_name [get_property $hold endpoint]]]
      puts [format "ports late %s %s %.3f %s" $::env(VIEW_OUTPUT) $edge \
        [get_property $late arrival] [get_full_name [get_property $late startpoint]]]
      puts [format "ports early %s %s %.3f %s" $::env(VIEW_OUTPUT) $edge \
        [get_property $early arrival] [get_full_name [get_property $early startpoint]]]
    }
  }
}
