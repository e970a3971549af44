# the 1 GHz speed grade: A0's outline, pins, SRAM placement, grid and M7 reservation, with a 1.0 ns core clock

# A0's core (189.54 x 126.36 um, 468 rows of 3,510 sites) and so its die; the starting utilization is reported
export FLOORPLAN_CORE_SIZE = 189.540 126.360

# the scan-enable root at the pin drives one buffer at the middle of its two level-3 buffers, since
# at 100 ps the root's 100 um and 126 um reaches to them broke the transition limit at SS
export SCAN_EN_ROOT_FANOUT = 1
