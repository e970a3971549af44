source [file join [file dirname [info script]] load.tcl]

# one line a figure: mode, corner, check, worst value in ps, failing ends or pins over the limit, worst pin
set lines {}

# slack by mode and corner
foreach scene $::eco_scenes {
  if {![regexp {^shift_(.+)$} $scene -> corner]} {
    set corner $scene
  }
  set mode [expr {$corner eq $scene ? "func" : "shift"}]
  foreach {delay check} {max setup min hold} {
    set path [lindex [find_timing_paths -path_delay $delay -corner $scene -sort_by_slack] 0]
    set failing [llength [find_timing_paths -path_delay $delay -corner $scene -group_path_count 1000000 -slack_max 0]]
    lappend lines [format "%s %s %s %.2f %d %s" $mode $corner $check [get_property $path slack] $failing \
      [get_full_name [get_property $path endpoint]]]
  }
}

# transitions by corner
# scan_en is a constant in both modes, which leaves its tree without transitions; the case is lifted
# here so that the tree is timed like any other net
unset_case_analysis [get_ports scan_en]
foreach corner $::env(CORNERS) {
  with_output_to_variable worst [list report_check_types -max_slew -scenes $corner -max_count 1 -digits 2]
  with_output_to_variable violators [list report_check_types -max_slew -scenes $corner -violators]
  if {![regexp -line {^(\S+)\s+[\d.]+\s+([\d.]+)\s+-?[\d.]+ \((MET|VIOLATED)\)$} $worst -> pin slew]} {
    error "no transition check at $corner"
  }
  lappend lines [format "both %s slew %.2f %d %s" $corner $slew [regexp -all -line {\(VIOLATED\)$} $violators] $pin]
}

set out [open $::env(ECO_FIGURES) w]
puts $out [join $lines \n]
close $out
