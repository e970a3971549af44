set options [dict create parameters {} keep {}]
foreach {key value} $argv {
    dict set options $key $value
}
set out [dict get $options out]
file mkdir $out

# libraries, slow corner
read_liberty {*}[dict get $options libs]
set_thread_count [dict get $options threads]

# cells
# tiny cells as the platform bars them
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
# scan flops are swapped in after the floorplan; DFFHQx4 and DFFLQx4 have no scan twin
set_dont_use {SDF* DFFHQx4_* DFFLQx4_*}
# registers stay in LVT, which keeps them out of the SLVT share
set_dont_use {DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL}

# registers as the RTL names them, for the checks that pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# units kept whole, for counts by unit; none in the builds that are laid out
if {[dict get $options keep] ne ""} {
    set_keep_hierarchy [dict get $options keep]
}

# design
set parameters {}
foreach parameter [dict get $options parameters] {
    lappend parameters -parameter $parameter
}
read_rtl -top [dict get $options top] {*}$parameters {*}[dict get $options files]
read_sdc -read_dir /opt/signoff [dict get $options sdc]

# paths between registers get 5% more than the constraints' derate, as room for the wires of placement
set_layout_estimate -figures {derate 0.05}

synthesize -stages $out/stages

# results
write_netlist $out/[dict get $options top].v
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -group_count 200 -format end > $out/endpoints.txt
report_checks -group_count 40 > $out/paths.txt

# worst paths by class
set sram [get_cells -filter is_macro]
report_checks -from [all_inputs] -group_count 10 -format end > $out/inputs.txt
report_checks -to [all_outputs] -group_count 10 -format end > $out/outputs.txt
report_checks -through [get_pins -of_objects $sram -filter "direction == output"] -group_count 10 -format end > $out/sram_read.txt
report_checks -to [get_pins -of_objects $sram -filter "direction == input"] -group_count 10 -format end > $out/sram_inputs.txt
report_cell_usage -flat > $out/cell_usage.txt
report_check_types > $out/electrical.txt
