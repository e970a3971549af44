# the router's own design rule check of the reserved-track wires against the abstract in the M7 test top
# env: M7_LEFS (technology LEF, then the abstract), M7_TEST_DEF, M7_DRC (report written)
foreach lef $::env(M7_LEFS) {
  read_lef $lef
}
read_def $::env(M7_TEST_DEF)
file delete $::env(M7_DRC)
drt::check_drc -output_file $::env(M7_DRC)

# the report lists each violation with its type, and is written empty when there is none
set kinds [dict create]
set report [open $::env(M7_DRC)]
foreach line [split [read $report] "\n"] {
  if {[regexp {^violation type: (.*)$} $line -> kind]} {
    dict incr kinds $kind
  }
}
close $report
set total [tcl::mathop::+ 0 {*}[dict values $kinds]]
puts "m7 drc: $total violations[expr {$total ? " ([join [lmap {kind number} $kinds {format "%d %s" $number $kind}] {, }])" : ""}]"
exit [expr {$total ? 1 : 0}]
