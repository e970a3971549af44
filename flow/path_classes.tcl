# Worst setup path of each class of the tile at one corner, each class found on its own (a path may
# count in several): the cell and credit ports, the register port, scan, the SRAM read and write paths,
# the allocation loop, the head advance, the crossbar, and the crossings between clk_core and clk_csr.
# Sourced by the stage reports; prints "class NAME worst slack S ps  FROM -> TO".
proc report_path_classes {corner} {
  set sram_master [expr {[info exists ::env(SRAM_MASTER)] ? $::env(SRAM_MASTER) : "fakeregfile_64x64"}]
  set srams [get_cells -filter "ref_name == $sram_master" *]
  set alloc [get_cells -quiet u_alloc.* -filter "is_sequential == true"]
  set xbar [get_cells -quiet u_xbar.* -filter "is_sequential == true"]
  set classes [list \
    port_input [list -from [get_ports {cell_in_* credit_in_*}]] \
    port_output [list -to [get_ports {cell_out_* credit_out_*}]] \
    register_port [list -from [get_ports {csr_req csr_we csr_addr* csr_wdata*}]] \
    scan_in [list -from [get_ports {scan_in* scan_en}]] \
    scan_out [list -to [get_ports scan_out*]] \
    sram_read [list -from $srams] \
    sram_write [list -to $srams] \
    allocator [list -from $alloc -to $alloc] \
    head_advance [list -to [get_cells -quiet *u_ingress.head* -filter "is_sequential == true"]] \
    crossbar [list -to $xbar] \
    crossing_to_csr [list -from [get_clocks clk_core] -to [get_clocks clk_csr]] \
    crossing_to_core [list -from [get_clocks clk_csr] -to [get_clocks clk_core]] \
    clk_core [list -from [get_clocks clk_core] -to [get_clocks clk_core]]]
  foreach {name selection} $classes {
    set paths [find_timing_paths -path_delay max -corner $corner {*}$selection -sort_by_slack -group_path_count 1]
    if {[llength $paths] == 0} {
      puts [format "class %-16s no path" $name]
      continue
    }
    set path [lindex $paths 0]
    puts [format "class %-16s worst slack %8.1f ps  %s -> %s" $name [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
