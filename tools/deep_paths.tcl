# Worst setup path of each class of the deep-buffer derivative at one corner, with its stages, and its
# worst hold paths, for the run record. One corner a session: the Liberty files and the SPEF given are that
# corner's (the SPEF from the sign-off run's parasitics).
# env: PATHS_ODB, PATHS_LIBS, PATHS_SDC, PATHS_SPEF, PATHS_CORNER
read_db $::env(PATHS_ODB)
foreach lib $::env(PATHS_LIBS) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
read_spef $::env(PATHS_SPEF)
set_propagated_clock [all_clocks]
set corner $::env(PATHS_CORNER)

proc register_inputs {pattern} {
  get_pins -of_objects [get_cells $pattern -filter "is_sequential == true"] -filter "direction == input"
}

set srams [get_cells -filter "ref_name == fakeregfile_128x64" *]
set data_inputs [get_ports {cell_in_* credit_in_* csr_req csr_we csr_addr* csr_wdata* rst_* scan_*}]

# setup by class
puts "paths $corner: setup, allocation loop"
report_checks -to [register_inputs u_alloc.*] -path_delay max -fields {fanout cap slew} -digits 1
puts "paths $corner: setup, head advance"
report_checks -to [register_inputs *u_ingress.head*] -path_delay max -fields {fanout cap slew} -digits 1
puts "paths $corner: setup, SRAM read to the crossbar register"
report_checks -through [get_pins -of_objects $srams -filter "direction == output"] -to [register_inputs u_xbar.*] \
  -path_delay max -fields {fanout cap slew} -digits 1
puts "paths $corner: setup, cell and credit inputs"
report_checks -from [get_ports {cell_in_* credit_in_*}] -path_delay max -fields {fanout cap slew} -digits 1
puts "paths $corner: setup, cell and credit outputs"
report_checks -to [get_ports {cell_out_* credit_out_*}] -path_delay max -fields {fanout cap slew} -digits 1

# hold
puts "paths $corner: hold, worst"
report_checks -path_delay min -fields {fanout cap slew} -digits 1
puts "paths $corner: hold, into the SRAMs"
report_checks -to [get_pins -of_objects $srams -filter "direction == input"] -path_delay min -fields {fanout cap slew} \
  -digits 1
puts "paths $corner: hold, from the ports"
report_checks -from $data_inputs -path_delay min -fields {fanout cap slew} -digits 1
