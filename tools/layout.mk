# layout with laypnr under OpenROAD-flow-scripts, from the gatesyn netlist to the routed DEF and GDS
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
FINAL_DEF := $(FLOW_RESULTS)/6_final.def
FINAL_PICTURE ?= $(BUILD)/$(TOP)_final.png
# the SRAM's master, whose LEF the pictures and checks read (the deep-buffer derivative's is fakeregfile_128x64)
LAYOUT_SRAM ?= fakeregfile_64x64
PICTURE_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/$(LAYOUT_SRAM).lef

# -o keeps the flow from synthesizing again: it takes the copied netlist as it stands
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(FLOW_WORK) OPENROAD_EXE=$(LAYPNR) \
    SYNTH_NETLIST_FILES=$(abspath $(LAYOUT_NETLIST)) SDC_FILE=$(abspath $(LAYOUT_SDC)) \
    -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

.PHONY: floorplan place cts grt route final layout-picture layout-report layout-stage-report power-sources drop-floorplan early \
    layout-check layout-check-cases

$(FLOW_RESULTS)/1_2_yosys.v: $(LAYOUT_NETLIST)
	mkdir -p $(FLOW_RESULTS)
	cp $< $@
	rm -f $(FLOW_RESULTS)/1_synth.odb

$(FLOW_RESULTS)/1_2_yosys.sdc: $(LAYOUT_SDC)
	mkdir -p $(FLOW_RESULTS)
	cp $< $@
	rm -f $(FLOW_RESULTS)/1_synth.odb

# the flow does not follow its hooks, so a changed script starts the layout again at its own stage
FLOORPLAN_SCRIPTS := $(if $(GRADE),flow/grade_$(GRADE).mk) flow/config.mk flow/floorplan.tcl flow/pins.tcl flow/macros.tcl flow/pdn.tcl flow/m7_reserve.tcl
PLACE_SCRIPTS := flow/clock_domains.tcl flow/scan_swap.tcl flow/placement.tcl flow/entry_regions.tcl flow/scan_stitch.tcl \
    flow/spare_cells.tcl flow/detail_place.tcl
CTS_SCRIPTS := flow/cts.tcl flow/post_cts.tcl flow/scan_restitch.tcl
ROUTE_SCRIPTS := $(wildcard flow/route*.tcl)
FINAL_SCRIPTS := flow/layer_rc.tcl

$(FLOW_RESULTS)/floorplan_scripts.stamp: $(FLOORPLAN_SCRIPTS)
	mkdir -p $(FLOW_RESULTS)
	rm -f $(FLOW_RESULTS)/2_1_floorplan.odb
	touch $@

$(FLOW_RESULTS)/place_scripts.stamp: $(PLACE_SCRIPTS)
	mkdir -p $(FLOW_RESULTS)
	rm -f $(FLOW_RESULTS)/3_1_place_gp_skip_io.odb
	touch $@

$(FLOW_RESULTS)/cts_scripts.stamp: $(CTS_SCRIPTS)
	mkdir -p $(FLOW_RESULTS)
	rm -f $(FLOW_RESULTS)/4_1_cts.odb
	touch $@

$(FLOW_RESULTS)/route_scripts.stamp: $(ROUTE_SCRIPTS)
	mkdir -p $(FLOW_RESULTS)
	rm -f $(FLOW_RESULTS)/5_1_grt.odb
	touch $@

$(FLOW_RESULTS)/final_scripts.stamp: $(FINAL_SCRIPTS)
	mkdir -p $(FLOW_RESULTS)
	rm -f $(FLOW_RESULTS)/6_1_fill.odb
	touch $@

FLOW_INPUTS := $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc \
    $(FLOW_RESULTS)/floorplan_scripts.stamp $(FLOW_RESULTS)/place_scripts.stamp

floorplan: $(FLOW_INPUTS)
	$(ORFS) floorplan
	ODB_FILE=$(FLOW_RESULTS)/2_floorplan.odb DEF_FILE=$(FLOORPLAN_DEF_OUT) \
	    $(LAYPNR) -exit -no_init $(FLOW_HOME)/scripts/write_def.tcl > $(FLOW_LOGS)/2_floorplan_def.log

place: floorplan
	$(ORFS) 3_3_place_gp
	ODB_FILE=$(FLOW_RESULTS)/3_3_place_gp.odb DEF_FILE=$(PLACED_DEF) \
	    $(LAYPNR) -exit -no_init $(FLOW_HOME)/scripts/write_def.tcl > $(FLOW_LOGS)/3_3_place_gp_def.log
	$(MAKE) --no-print-directory layout-report layout-picture

cts: place $(FLOW_RESULTS)/cts_scripts.stamp
	$(ORFS) cts

grt: cts $(FLOW_RESULTS)/route_scripts.stamp
	$(ORFS) grt

route: grt
	$(ORFS) route

final: route $(FLOW_RESULTS)/final_scripts.stamp
	$(ORFS) finish
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FINAL_DEF) PICTURE_PNG=$(abspath $(FINAL_PICTURE)) \
	    PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_LAYERS="M2 M3 M4 M5 M6 M7" \
	    openroad -exit -no_init -threads 4 flow/picture.tcl > $(FLOW_LOGS)/6_picture.log 2>&1
	@echo "picture: $(FINAL_PICTURE)"
	$(MAKE) --no-print-directory layout-stage-report REPORT_STAGE=6_final

# placed timing at the slow corner, and the global-route congestion over the spine
layout-report:
	$(ORFS) run RUN_SCRIPT=$(abspath flow/report_placed.tcl) RUN_LOG_NAME_STEM=3_report_placed
	grep -E '^(placed|congestion|class)' $(FLOW_LOGS)/3_report_placed.log

layout-picture:
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PLACED_DEF) PICTURE_PNG=$(abspath $(PLACED_PICTURE)) \
	    PICTURE_LEFS="$(PICTURE_LEFS)" \
	    openroad -exit -no_init -threads 4 flow/picture.tcl > $(FLOW_LOGS)/3_picture.log 2>&1
	@echo "picture: $(PLACED_PICTURE)"

early: $(PLACED_DEF)
	signoff run $(CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff/early$(if $(GRADE),-$(GRADE))

$(PLACED_DEF):
	$(MAKE) --no-print-directory place

# a configuration that keeps another's outline names that floorplan, e.g. --outline-of build/flow/.../2_floorplan.def
LAYOUT_CHECK_OPTIONS ?=

layout-check: $(PLACED_DEF)
	python3 scripts/check_floorplan.py --floorplan $(FLOORPLAN_DEF_OUT) --placed $(PLACED_DEF) \
	    --config flow/config.mk --chains $(FLOW_RESULTS)/scan_chains.txt $(LAYOUT_CHECK_OPTIONS) \
	    --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	      $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/$(LAYOUT_SRAM).lef

# the check must reject a pin on the wrong edge and a routing layer above M7
layout-check-cases:
	! python3 scripts/check_floorplan.py --only pins --config flow/config.mk \
	    --floorplan tests/cases/floorplan_pin_wrong_side.def
	! python3 scripts/check_floorplan.py --only settings --config tests/cases/config_routing_above_m7.mk
	@echo "layout-check-cases: both bad cases are rejected"

# timing, cells and clocks of a stage's database, e.g. make layout-stage-report REPORT_STAGE=5_1_grt;
# the final one is timed on its extracted parasitics
REPORT_STAGE ?= 6_final
REPORT_SDC = $(or $(filter-out 4_1_cts 5_2_route,$(REPORT_STAGE)),$(if $(filter 4_1_cts,$(REPORT_STAGE)),4_cts,5_1_grt))
layout-stage-report:
	$(ORFS) run RUN_SCRIPT=$(abspath flow/report_stage.tcl) RUN_LOG_NAME_STEM=$(REPORT_STAGE)_report \
	    REPORT_STAGE=$(REPORT_STAGE) REPORT_ODB=$(REPORT_STAGE).odb REPORT_SDC=$(REPORT_SDC).sdc \
	    $(if $(filter 6_final,$(REPORT_STAGE)),REPORT_SPEF=$(FLOW_RESULTS)/6_final.spef) > /dev/null
	grep -E '^($(REPORT_STAGE):|class )' $(FLOW_LOGS)/$(REPORT_STAGE)_report.log

# static drop of the floorplan's grid at the four registrations of the bump grid, with the currents of the
# legalized placement (flow/drop_floorplan.tcl); DROP_SRAM_MW is each SRAM's power and DROP_LOGIC_MW the
# logic's, at the slow corner on the workload, as sign-off read them for A0
DROP_SRAM_MW ?= 4.57
DROP_LOGIC_MW ?= 20.6
drop-floorplan: place
	$(ORFS) place
	$(ORFS) run RUN_SCRIPT=$(abspath flow/drop_floorplan.tcl) RUN_LOG_NAME_STEM=3_drop_floorplan \
	    DROP_SRAM_MW=$(DROP_SRAM_MW) DROP_LOGIC_MW=$(DROP_LOGIC_MW) DROP_OUT=$(FLOW_REPORTS)/drop_floorplan > /dev/null
	grep '^drop floorplan' $(FLOW_LOGS)/3_drop_floorplan.log

# supply feed points of the sign-off drop analysis, from the final layout, for [power] in the configuration
power-sources:
	REGISTRATION="$(REGISTRATION)" SOURCES_LEFS="$(PICTURE_LEFS)" SOURCES_DEF=$(FINAL_DEF) \
	    openroad -exit -no_init -threads 4 flow/power_sources.tcl 2>&1 | grep -E '^(sources|# V)'

# the deep-buffer derivative's worst paths by class at SS and FF, on the routed database with a sign-off
# run's parasitics (DEEP_SIGNOFF_OUT), for its run record
DEEP_SIGNOFF_OUT ?= $(BUILD)/signoff/deep
.PHONY: deep-path-report
deep-path-report:
	mkdir -p $(BUILD)/deep/checks/review
	for corner in SS FF; do \
	    PATHS_ODB=$(abspath $(BUILD)/deep/flow)/results/asap7/$(TOP)/base/6_final.odb \
	    PATHS_LIBS="$$(echo '$(SYNTH_LIBS)' | sed "s/_SS_/_$${corner}_/g; s/fakeregfile_64x64/fakeregfile_128x64/")" \
	    PATHS_SDC=constraints/deep/func.sdc PATHS_SPEF=$(DEEP_SIGNOFF_OUT)/parasitics/$$corner.spef PATHS_CORNER=$$corner \
	        $(LAYPNR) -exit -no_init -threads 4 tools/deep_paths.tcl > $(BUILD)/deep/checks/review/paths_$$corner.txt 2>&1 \
	        || { tail -n 20 $(BUILD)/deep/checks/review/paths_$$corner.txt; exit 1; }; \
	    grep -E '^(paths |Startpoint|Endpoint|.*slack)' $(BUILD)/deep/checks/review/paths_$$corner.txt; \
	done
