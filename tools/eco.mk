# timing ECO of revision B0 on A0's routed database, with laypnr under OpenROAD-flow-scripts
# include after tools/layout.mk, whose variables it reads
ECO_START ?= $(FLOW_RESULTS)/6_final.odb
ECO_START_SPEF ?= $(basename $(ECO_START)).spef
ECO_WORK ?= $(abspath $(BUILD)/eco)
ECO_VARIANT := b0
ECO_RESULTS := $(ECO_WORK)/results/asap7/$(TOP)/$(ECO_VARIANT)
ECO_LOGS := $(ECO_WORK)/logs/asap7/$(TOP)/$(ECO_VARIANT)
ECO_REPORTS := $(ECO_WORK)/reports/asap7/$(TOP)/$(ECO_VARIANT)
ECO_REPORT := $(ECO_WORK)/eco_report.txt
ECO_THREADS := 4

ECO_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(ECO_WORK) FLOW_VARIANT=$(ECO_VARIANT) \
    OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(ECO_THREADS) SDC_FILE=$(abspath eco/func.sdc)
ECO_SDC := ECO_FUNC_SDC=$(abspath eco/func.sdc) ECO_SHIFT_SDC=$(abspath eco/shift.sdc) ECO_HOLD_REPAIR=$(abspath tools/eco_hold.tcl)

.PHONY: eco eco-measure

eco: $(ECO_START) $(ECO_START_SPEF)
	rm -rf $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS) $(ECO_WORK)/objects/asap7/$(TOP)/$(ECO_VARIANT)
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	cp $(ECO_START) $(ECO_RESULTS)/a0_final.odb
	cp $(ECO_START_SPEF) $(ECO_RESULTS)/a0_final.spef
	time env $(ECO_SDC) ECO_ODB=$(ECO_RESULTS)/a0_final.odb ECO_SPEF=$(ECO_RESULTS)/a0_final.spef \
	    ECO_FIGURES=$(ECO_RESULTS)/figures_a0.txt \
	    $(ECO_ORFS) run RUN_SCRIPT=$(abspath eco/figures.tcl) RUN_LOG_NAME_STEM=6_eco_figures_a0 > /dev/null
	test -s $(ECO_RESULTS)/figures_a0.txt
	time env $(ECO_SDC) ECO_ODB=$(ECO_RESULTS)/a0_final.odb ECO_SPEF=$(ECO_RESULTS)/a0_final.spef \
	    ECO_COUNTS=$(ECO_RESULTS)/eco_counts.txt ECO_CHANGES=$(ECO_RESULTS)/eco_changes.txt \
	    $(ECO_ORFS) run RUN_SCRIPT=$(abspath eco/eco.tcl) RUN_LOG_NAME_STEM=6_eco > /dev/null
	test -s $(ECO_RESULTS)/eco_counts.txt || { tail -n 30 $(ECO_LOGS)/6_eco.log; exit 1; }
	time $(ECO_ORFS) do-6_report do-gds > $(ECO_LOGS)/6_eco_final.log 2>&1 || { tail -n 30 $(ECO_LOGS)/6_eco_final.log; exit 1; }
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	time env $(ECO_SDC) ECO_ODB=$(ECO_RESULTS)/6_final.odb ECO_SPEF=$(ECO_RESULTS)/6_final.spef \
	    ECO_FIGURES=$(ECO_RESULTS)/figures_b0.txt \
	    $(ECO_ORFS) run RUN_SCRIPT=$(abspath eco/figures.tcl) RUN_LOG_NAME_STEM=6_eco_figures_b0 > /dev/null
	test -s $(ECO_RESULTS)/figures_b0.txt
	{ cat $(ECO_RESULTS)/eco_counts.txt; echo; \
	  printf '%-6s %-6s %-6s %10s %6s %10s %6s\n' mode corner check 'A0 worst' count 'B0 worst' count; \
	  paste $(ECO_RESULTS)/figures_a0.txt $(ECO_RESULTS)/figures_b0.txt \
	    | awk '{ printf "%-6s %-6s %-6s %10.1f %6d %10.1f %6d\n", $$1, $$2, $$3, $$4, $$5, $$10, $$11 }'; \
	  echo; echo "slack in ps with the failing ends, or the worst transition in ps with the pins over 100 ps"; \
	} > $(ECO_REPORT)
	cat $(ECO_REPORT)

# B0's layout measures; the ECO's hold buffers are eco_holdN beside the router's holdN, and the
# pattern's end anchor is written $$$$ because the measure's own make expands it once more
eco-measure:
	$(MAKE) --no-print-directory measure FLOW_RESULTS=$(ECO_RESULTS) FLOORPLAN_DEF_OUT=$(FLOORPLAN_DEF_OUT) \
	    CHECKS_DIR=$(ECO_WORK)/checks MEASURE_OPTIONS='--hold-pattern "(^|[./])(eco_)?hold\d+$$$$"'
