# revision B1: a patched copy of the RTL, bench and model, its synthesis, the patch's own synthesis and the
# functional ECO on B0's routed database, with laypnr under OpenROAD-flow-scripts
# include after tools/eco.mk, whose variables it reads
B1_DIR := $(BUILD)/b1
B1_DESIGN := designs/$(TOP)_b1.json
CONFIG_B1 := signoff/$(TOP)_b1.toml
B1_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(B1_DESIGN)"))["files"]))')
B1_SYNTH_DIR := $(B1_DIR)/synth
B1_PATCH_DIR := $(B1_DIR)/patch
B1_PATCH_NETLIST := $(B1_PATCH_DIR)/open_read_patch.v
B1_WORK := $(abspath $(B1_DIR)/eco)
B1_VARIANT := b1
B1_RESULTS := $(B1_WORK)/results/asap7/$(TOP)/$(B1_VARIANT)
B1_LOGS := $(B1_WORK)/logs/asap7/$(TOP)/$(B1_VARIANT)
B1_REPORTS := $(B1_WORK)/reports/asap7/$(TOP)/$(B1_VARIANT)
B1_REPORT := $(B1_WORK)/eco_report.txt
B1_SPARE_GRID ?= 10 6
B1_FLAG_INVERTER ?= INVx1_ASAP7_75t_L

B1_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(B1_WORK) FLOW_VARIANT=$(B1_VARIANT) \
    OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(ECO_THREADS) SDC_FILE=$(abspath eco/func.sdc)
B1_ENV := $(ECO_SDC) B1_START=$(B1_RESULTS)/b0_cells.txt B1_TOUCHED=$(B1_RESULTS)/nets_touched.txt

.PHONY: b1-patch b1-place b1-route b1-final b1-path-report

# the change alone: the patched RTL's OPEN read between B0's register polarities
b1-patch:
	mkdir -p $(B1_PATCH_DIR)
	gatesyn tools/synth.tcl top open_read_patch out $(B1_PATCH_DIR) sdc eco/open_read.sdc threads $(THREADS) \
	    libs "$(SYNTH_LIBS)" files "$(B1_DIR)/rtl/rtr_open_read.sv eco/open_read_patch.sv" parameters "" \
	    > $(B1_PATCH_DIR)/synth.log 2>&1 || { tail -n 20 $(B1_PATCH_DIR)/synth.log; exit 1; }
	grep -h 'FLOW-040' $(B1_PATCH_DIR)/synth.log

# patch, spare cells, legalization, repair and global route on a copy of B0's final database
b1-place: $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.spef
	rm -rf $(B1_RESULTS) $(B1_LOGS) $(B1_REPORTS) $(B1_WORK)/objects/asap7/$(TOP)/$(B1_VARIANT)
	mkdir -p $(B1_RESULTS) $(B1_LOGS) $(B1_REPORTS)
	cp $(ECO_RESULTS)/6_final.odb $(B1_RESULTS)/b0_final.odb
	cp $(ECO_RESULTS)/6_final.spef $(B1_RESULTS)/b0_final.spef
	set -- $(B1_SPARE_GRID); time env $(B1_ENV) ECO_ODB=$(B1_RESULTS)/b0_final.odb ECO_SPEF=$(B1_RESULTS)/b0_final.spef \
	    B1_PATCH_NETLIST=$(abspath $(B1_PATCH_NETLIST)) B1_PATCH_PLACES=$(B1_RESULTS)/patch_places.txt \
	    B1_CONGESTION=$(B1_REPORTS)/congestion.rpt B1_TIMING=$(B1_RESULTS)/timing_grt.txt \
	    B1_PLACED_ODB=$(B1_RESULTS)/5_b1_grt.odb B1_SPARE_COLUMNS=$$1 B1_SPARE_ROWS=$$2 B1_FLAG_INVERTER=$(B1_FLAG_INVERTER) \
	    $(B1_ORFS) run RUN_SCRIPT=$(abspath eco/b1_place.tcl) RUN_LOG_NAME_STEM=5_b1_place > /dev/null \
	    || { tail -n 30 $(B1_LOGS)/5_b1_place.log; exit 1; }
	cat $(B1_RESULTS)/timing_grt.txt

# detailed route of what the placement stage touched, and fill
b1-route:
	time env $(B1_ENV) ECO_ODB=$(B1_RESULTS)/5_b1_grt.odb ECO_SPEF=$(B1_RESULTS)/b0_final.spef \
	    B1_COUNTS=$(B1_RESULTS)/eco_counts.txt B1_CHANGES=$(B1_RESULTS)/eco_changes.txt \
	    $(B1_ORFS) run RUN_SCRIPT=$(abspath eco/b1_route.tcl) RUN_LOG_NAME_STEM=6_b1_route > /dev/null \
	    || { tail -n 30 $(B1_LOGS)/6_b1_route.log; exit 1; }
	cat $(B1_RESULTS)/eco_counts.txt

# extraction, final netlist and DEF, GDS, and the figures against B0's
b1-final:
	time $(B1_ORFS) do-6_report do-gds > $(B1_LOGS)/6_b1_final.log 2>&1 || { tail -n 30 $(B1_LOGS)/6_b1_final.log; exit 1; }
	cp $(B1_RESULTS)/6_1_fill.sdc $(B1_RESULTS)/6_final.sdc
	time env $(ECO_SDC) ECO_ODB=$(B1_RESULTS)/6_final.odb ECO_SPEF=$(B1_RESULTS)/6_final.spef \
	    ECO_FIGURES=$(B1_RESULTS)/figures_b1.txt \
	    $(B1_ORFS) run RUN_SCRIPT=$(abspath eco/figures.tcl) RUN_LOG_NAME_STEM=6_b1_figures > /dev/null
	test -s $(B1_RESULTS)/figures_b1.txt
	{ cat $(B1_RESULTS)/eco_counts.txt; echo; \
	  printf '%-6s %-6s %-6s %10s %6s %10s %6s\n' mode corner check 'B0 worst' count 'B1 worst' count; \
	  paste $(ECO_RESULTS)/figures_b0.txt $(B1_RESULTS)/figures_b1.txt \
	    | awk '{ printf "%-6s %-6s %-6s %10.1f %6d %10.1f %6d\n", $$1, $$2, $$3, $$4, $$5, $$10, $$11 }'; \
	  echo; echo "slack in ps with the failing ends, or the worst transition in ps with the pins over 100 ps"; \
	} > $(B1_REPORT)
	cat $(B1_REPORT)

# the worst paths of the change, the loop and hold on the routed database, for the run record
b1-path-report:
	env $(ECO_SDC) ECO_ODB=$(B1_RESULTS)/6_final.odb ECO_SPEF=$(B1_RESULTS)/6_final.spef \
	    $(B1_ORFS) run RUN_SCRIPT=$(abspath eco/b1_paths.tcl) RUN_LOG_NAME_STEM=6_b1_paths > /dev/null \
	    || { tail -n 30 $(B1_LOGS)/6_b1_paths.log; exit 1; }
	grep -c '^paths: ' $(B1_LOGS)/6_b1_paths.log
