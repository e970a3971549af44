# the deep-buffer derivative: its own netlist with 128-word SRAMs, laid out anew at A0's clocks with B0's margins

# the SRAM's views, and its master for the grid and the path classes
export SRAM_MASTER = fakeregfile_128x64
SRAM_LEF = $(PLATFORM_DIR)/lef/$(SRAM_MASTER).lef
SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/$(SRAM_MASTER).lib

# 14,848.1 um2 of cells and 2,809.0 um2 of SRAMs at the floorplan of the first synthesis (105,311 cells) on a 3:2
# core at 46.00%: 592 rows of 4,447 sites, 240.138 x 159.840 um, and with five rows of pin margin a die of
# 242.838 x 162.540 um (39,470.9 um2). The outline is fixed here, so that later RTL changes keep it
export FLOORPLAN_CORE_SIZE = 240.138 159.840

# 100 ps of transition on every net: the scan-enable tree splits in two above its second level and the
# root drives one buffer at the middle of the die. A leaf takes 16 scan enables, not 24: 24 of them load
# a BUFx4 with 19 to 25 fF before the wire, and 21 leaves among the entry arrays reached 103 to 123 ps at SS
export SCAN_EN_FANOUTS = 16 8 8 2
export SCAN_EN_ROOT_FANOUT = 1

export KEEP_PORT_BUFFERS = 1
export SCAN_RESTITCH = 1

# each input's free list and next-pointer array in a region between its SRAM and the spine
export ENTRY_REGIONS = 1

# spare groups on a grid of columns and rows over the core, placed with the cells
export SPARE_GRID = 12 8

# the crossbar spine at half density, 12 um wide from the measured demand: A0's routed spine gives its
# signal wires 14.7% of the vertical tracks over 24 um (make routing-demand), 3.5 um of tracks, and the
# derivative's first layout with A0's spine 22.3%, 5.4 um, which the 60% of them that routing can use
# give in 5.9 and 8.9 um. At 12 um the placed allocation loop gained 61 ps and the spine's demand rose to 24.5%
export SPINE_WIDTH = 12
export SPINE_DENSITY = 50
