foreach lef $::env(CLOCK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
read_def $::env(CLOCK_DEF)

# clock part of the constraints
# only the commands that shape the clock network are taken from the SDC. The port budgets are left out,
# because the procedure that sets them times the whole design first, which takes minutes and changes no latency
set clock_commands {create_clock create_generated_clock set_clock_uncertainty set_timing_derate set_case_analysis}
set sdc_file [open $::env(CLOCK_SDC)]
set command ""
foreach line [split [read $sdc_file] "\n"] {
  append command $line "\n"
  if {[string index [string trimright $line] end] eq "\\" || ![info complete $command]} {
    continue
  }
  if {[regexp {^\s*(\S+)} $command -> word] && $word in $clock_commands} {
    eval $command
  }
  set command ""
}
close $sdc_file
set_propagated_clock [all_clocks]

# parasitics
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  puts "clock report: parasitics from $::env(CLOCK_SPEF)"
} else {
  source $::env(CLOCK_RC)
  estimate_parasitics -placement
  puts "clock report: no parasitics given, wires estimated from the placement"
}

report_clock_latency -digits 1
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
