export DESIGN_NAME = aldhibah_rtr
export PLATFORM = asap7

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# synthesized netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/aldhibah_rtr.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/func.sdc
# the flow drops SDC_FILE after placement, but the hook after the tree reads the constraints again
export CONSTRAINTS_SDC = $(SDC_FILE)
export ASAP7_USE_VT = LVT SLVT

# the SRAM has a typical view only, so both corners take it
SRAM_LEF = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export ADDITIONAL_LEFS = $(SRAM_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIB)
export GDS_ALLOW_EMPTY = fake.*

# corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB)

export NUM_CORES = 8
export SKIP_REPORT_METRICS = 1

# floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 1.5 1.5
export MACRO_ROWS_HALO_X = 1.5
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/m7_reserve.tcl

# placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_swap.tcl
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/placement.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PLACE_DENSITY = 0.62
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/detail_place.tcl

# clock tree
# register pins are held to 85 ps at SS, which keeps them under the 60 ps that sign-off allows at the
# typical corner, and the tree aims at four fifths of that because routed slews came out 10% above
# the estimate; the trunks get their rule only after the repair
export PRE_CTS_TCL = $(FLOW_DIR)/cts.tcl
export CTS_ARGS = -max_sink_slew 85 -max_skew 30 -apply_ndr none
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl

# hold is repaired to 10 ps beyond the constraints at both corners, because the SRAM's 50 ps hold
# comes from a typical-only view and revision B0 adds 5 ps of hold uncertainty
export HOLD_SLACK_MARGIN = 10

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route.tcl

# M8 and M9 have no resistance in the technology LEF, which stops the drop analysis of the final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/layer_rc.tcl

# a speed grade's own settings (GRADE=1ghz: flow/grade_1ghz.mk), after the defaults above
export GRADE ?=
ifneq ($(GRADE),)
include $(FLOW_DIR)/grade_$(GRADE).mk
endif
