# hold repair of the ECO, sourced by eco/eco.tcl
# -hold_missed_only keeps nothing in hand at ends that already meet the margin; without it the repair padded
# every end below 5 ps of extra margin (1,316 buffers and 1,424 resized cells against B0's 2,000), with it
# only the ends that miss (11 buffers)
repair_timing -hold -hold_margin 5 -hold_missed_only
