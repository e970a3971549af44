source [file join [file dirname [info script]] ../constraints/shift.sdc]

# revision B0 margins
set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 100 [current_design]
set_max_transition 100 -data_path [all_clocks]
