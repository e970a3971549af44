# layout with laypnr under OpenROAD-flow-scripts, from the gatesyn netlist, through global placement
FLOW_HOME ?= /opt/orfs/flow
LAYPNR ?= /usr/local/bin/laypnr
LAYOUT_NETLIST ?= $(BUILD)/synth/$(TOP).v
LAYOUT_SDC ?= constraints/func.sdc
FLOW_WORK ?= $(abspath $(BUILD)/flow)
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/$(TOP)/base
FLOW_REPORTS := $(FLOW_WORK)/reports/asap7/$(TOP)/base
FLOW_LOGS := $(FLOW_WORK)/logs/asap7/$(TOP)/base
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
PLACED_DEF := $(FLOW_RESULTS)/3_3_place_gp.def
FLOORPLAN_DEF_OUT := $(FLOW_RESULTS)/2_floorplan.def
PLACED_PICTURE ?= $(BUILD)/$(TOP)_placed.png

# -o keeps the flow from synthesizing again: it takes the copied netlist as it stands
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(FLOW_WORK) OPENROAD_EXE=$(LAYPNR) \
    SYNTH_NETLIST_FILES=$(abspath $(LAYOUT_NETLIST)) SDC_FILE=$(abspath $(LAYOUT_SDC)) \
    -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

LAYOUT_SCRIPTS := flow/config.mk $(wildcard flow/*.tcl)

.PHONY: floorplan place layout-picture layout-report early layout-check layout-check-cases

$(FLOW_RESULTS)/1_2_yosys.v: $(LAYOUT_NETLIST)
	mkdir -p $(FLOW_RESULTS)
	cp $< $@
	rm -f $(FLOW_RESULTS)/1_synth.odb

$(FLOW_RESULTS)/1_2_yosys.sdc: $(LAYOUT_SDC)
	mkdir -p $(FLOW_RESULTS)
	cp $< $@
	rm -f $(FLOW_RESULTS)/1_synth.odb

# the flow does not follow its hooks, so a changed script starts the layout again at the floorplan
$(FLOW_RESULTS)/layout_scripts.stamp: $(LAYOUT_SCRIPTS)
	mkdir -p $(FLOW_RESULTS)
	rm -f $(FLOW_RESULTS)/2_1_floorplan.odb
	touch $@

floorplan: $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc $(FLOW_RESULTS)/layout_scripts.stamp
	$(ORFS) floorplan
	ODB_FILE=$(FLOW_RESULTS)/2_floorplan.odb DEF_FILE=$(FLOORPLAN_DEF_OUT) \
	    $(LAYPNR) -exit -no_init $(FLOW_HOME)/scripts/write_def.tcl > $(FLOW_LOGS)/2_floorplan_def.log

place: floorplan
	$(ORFS) 3_3_place_gp
	ODB_FILE=$(FLOW_RESULTS)/3_3_place_gp.odb DEF_FILE=$(PLACED_DEF) \
	    $(LAYPNR) -exit -no_init $(FLOW_HOME)/scripts/write_def.tcl > $(FLOW_LOGS)/3_3_place_gp_def.log
	$(MAKE) --no-print-directory layout-report layout-picture

# placed timing at the slow corner, and the global-route congestion over the spine
layout-report:
	$(ORFS) run RUN_SCRIPT=$(abspath flow/report_placed.tcl) RUN_LOG_NAME_STEM=3_report_placed
	grep -E '^(placed|congestion|class)' $(FLOW_LOGS)/3_report_placed.log

layout-picture:
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PLACED_DEF) PICTURE_PNG=$(abspath $(PLACED_PICTURE)) \
	    PICTURE_LEFS="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef" \
	    openroad -exit -no_init -threads 4 flow/picture.tcl > $(FLOW_LOGS)/3_picture.log 2>&1
	@echo "picture: $(PLACED_PICTURE)"

early: $(PLACED_DEF)
	signoff run $(CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff/early

$(PLACED_DEF):
	$(MAKE) --no-print-directory place

layout-check: $(PLACED_DEF)
	python3 scripts/check_floorplan.py --floorplan $(FLOORPLAN_DEF_OUT) --placed $(PLACED_DEF) \
	    --config flow/config.mk --chains $(FLOW_RESULTS)/scan_chains.txt \
	    --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	      $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef

# the check must reject a pin on the wrong edge and a routing layer above M7
layout-check-cases:
	! python3 scripts/check_floorplan.py --only pins --config flow/config.mk \
	    --floorplan tests/cases/floorplan_pin_wrong_side.def
	! python3 scripts/check_floorplan.py --only settings --config tests/cases/config_routing_above_m7.mk
	@echo "layout-check-cases: both bad cases are rejected"
