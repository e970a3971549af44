# the compact derivative: A0's netlist on a 3:2 core of 168.912 x 112.590 um (417 rows of 3,128 sites),
# five rows of pin margin as in A0, so a die of 171.612 x 115.290 um (19,785.1 um2); this is the one place
# that gives the outline
export FLOORPLAN_CORE_SIZE = 168.912 112.590

# 100 ps of transition on every net, as in the 1 GHz grade: the scan-enable tree splits in two above its
# second level and the root drives one buffer at the middle of the die
export SCAN_EN_FANOUTS = 24 8 8 2
export SCAN_EN_ROOT_FANOUT = 1

# port buffers are held after the tree is built, so that timing repair keeps them
export KEEP_PORT_BUFFERS = 1

# scan chains stitched again by clock leaf after the tree (flow/scan_restitch.tcl): the chain links that
# cross from one leaf to another fall from about 4,400 to under 400, and most scan-link hold buffers go
# with them (run record 11)
export SCAN_RESTITCH = 1

# cells sized down off the critical paths before the repair after the tree, keeping RECOVER_AREA_SETUP_MARGIN
# ps of setup slack: tried, it saved 9 um2 of cell area for 105 ps of setup slack, and is left off
# (run record 11)
export RECOVER_AREA = 0
export RECOVER_AREA_SETUP_MARGIN = 60

# the crossbar spine's partial blockage (flow/placement.tcl): 24 um wide as in A0, at 70% density, since
# its vertical routing demand with A0's spine (24.7% of the M3, M5 and free M7 tracks) is that of the
# centre rows beside it, which end 59% to 72% full
export SPINE_WIDTH = 24
export SPINE_DENSITY = 70

# M7 straps joining M6 to M8 every 4 groups of 24 tracks for each rail, not 8: at the floorplan this took
# the worst drop over the four bump registrations from 2.53% to 2.02% (flow/drop_floorplan.tcl)
export M7_STRAP_GROUPS = 4
