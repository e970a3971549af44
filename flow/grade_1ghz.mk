# the 1 GHz speed grade: A0's outline, pins, SRAM placement, grid and M7 reservation, with a 1.0 ns core clock

# A0's core (189.54 x 126.36 um, 468 rows of 3,510 sites) and so its die; the starting utilization is reported
export FLOORPLAN_CORE_SIZE = 189.540 126.360

# the scan-enable tree splits in two above its second level, and the root at the pin drives one buffer
# at the middle of the die, since at 100 ps the upper levels' reach across the die broke the transition
# limit at SS (107 ps with eight loads a buffer, 125 ps with four)
export SCAN_EN_FANOUTS = 24 8 8 2
export SCAN_EN_ROOT_FANOUT = 1

# the grade's timing repair took out the buffers behind credit_in_valid[0] and [3], so the port buffers
# are held after the tree is built
export KEEP_PORT_BUFFERS = 1
