# the 1 GHz speed grade: A0's outline, pins, SRAM placement, grid and M7 reservation, with a 1.0 ns core clock

# A0's core (189.54 x 126.36 um, 468 rows of 3,510 sites) and so its die; the starting utilization is reported
export FLOORPLAN_CORE_SIZE = 189.540 126.360

# four loads a buffer above the scan-enable leaves, since at 100 ps the level-3 buffers' reach to their
# eight loads across half the die broke the transition limit at SS (107 ps)
export SCAN_EN_FANOUT = 4

# the grade's timing repair took out the buffers behind credit_in_valid[0] and [3], so the port buffers
# are held after the tree is built
export KEEP_PORT_BUFFERS = 1
