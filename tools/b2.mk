# revision B2: a change in metal alone on B1's routed database, from B1's spare cells, with laypnr under
# OpenROAD-flow-scripts; include after tools/b1.mk, whose variables it reads
B2_WORK := $(abspath $(BUILD)/b2/eco)
B2_VARIANT := b2
B2_RESULTS := $(B2_WORK)/results/asap7/$(TOP)/$(B2_VARIANT)
B2_LOGS := $(B2_WORK)/logs/asap7/$(TOP)/$(B2_VARIANT)
B2_REPORTS := $(B2_WORK)/reports/asap7/$(TOP)/$(B2_VARIANT)
B2_REPORT := $(B2_WORK)/eco_report.txt
B2_SELECT_SLEW ?= 90
B2_TOP_LAYER ?= M4

B2_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(B2_WORK) FLOW_VARIANT=$(B2_VARIANT) \
    OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(ECO_THREADS) SDC_FILE=$(abspath eco/func.sdc)
B2_ENV := $(ECO_SDC) B2_START=$(B2_RESULTS)/b1_cells.txt B2_TOUCHED=$(B2_RESULTS)/nets_touched.txt \
    B2_NET_LAYERS=$(abspath tools/b2_net_layers.tcl) B2_DETAILED_ROUTE=$(abspath tools/b2_detailed_route.tcl) \
    B2_TOP_LAYER=$(B2_TOP_LAYER)

.PHONY: b2-map b2-route b2-final

# spare cells mapped and connected, and the changed nets' global routes, on a copy of B1's final database
b2-map: $(B1_RESULTS)/6_final.odb $(B1_RESULTS)/6_final.spef
	rm -rf $(B2_RESULTS) $(B2_LOGS) $(B2_REPORTS) $(B2_WORK)/objects/asap7/$(TOP)/$(B2_VARIANT)
	mkdir -p $(B2_RESULTS) $(B2_LOGS) $(B2_REPORTS)
	cp $(B1_RESULTS)/6_final.odb $(B2_RESULTS)/b1_final.odb
	cp $(B1_RESULTS)/6_final.spef $(B2_RESULTS)/b1_final.spef
	time env $(B2_ENV) ECO_ODB=$(B2_RESULTS)/b1_final.odb ECO_SPEF=$(B2_RESULTS)/b1_final.spef \
	    B2_MAP=$(B2_RESULTS)/spare_map.txt B2_BUDGET=$(B2_RESULTS)/net_budget.txt \
	    B2_CONGESTION=$(B2_REPORTS)/congestion.rpt B2_TIMING=$(B2_RESULTS)/timing_grt.txt \
	    B2_GRT_ODB=$(B2_RESULTS)/5_b2_grt.odb B2_SELECT_SLEW=$(B2_SELECT_SLEW) \
	    $(B2_ORFS) run RUN_SCRIPT=$(abspath eco/b2_map.tcl) RUN_LOG_NAME_STEM=5_b2_map > /dev/null \
	    || { tail -n 30 $(B2_LOGS)/5_b2_map.log; exit 1; }
	cat $(B2_RESULTS)/spare_map.txt $(B2_RESULTS)/net_budget.txt $(B2_RESULTS)/timing_grt.txt

# detailed route of the changed nets
b2-route:
	time env $(B2_ENV) ECO_ODB=$(B2_RESULTS)/5_b2_grt.odb ECO_SPEF=$(B2_RESULTS)/b1_final.spef \
	    B2_COUNTS=$(B2_RESULTS)/eco_counts.txt B2_WIRES=$(B2_RESULTS)/net_wires.txt \
	    $(B2_ORFS) run RUN_SCRIPT=$(abspath eco/b2_route.tcl) RUN_LOG_NAME_STEM=6_b2_route > /dev/null \
	    || { tail -n 30 $(B2_LOGS)/6_b2_route.log; exit 1; }
	cat $(B2_RESULTS)/eco_counts.txt

# extraction, final netlist and DEF, GDS, and the figures against B1's
b2-final:
	time $(B2_ORFS) do-6_report do-gds > $(B2_LOGS)/6_b2_final.log 2>&1 || { tail -n 30 $(B2_LOGS)/6_b2_final.log; exit 1; }
	cp $(B2_RESULTS)/6_1_fill.sdc $(B2_RESULTS)/6_final.sdc
	time env $(ECO_SDC) ECO_ODB=$(B2_RESULTS)/6_final.odb ECO_SPEF=$(B2_RESULTS)/6_final.spef \
	    ECO_FIGURES=$(B2_RESULTS)/figures_b2.txt \
	    $(B2_ORFS) run RUN_SCRIPT=$(abspath eco/figures.tcl) RUN_LOG_NAME_STEM=6_b2_figures > /dev/null
	test -s $(B2_RESULTS)/figures_b2.txt
	{ cat $(B2_RESULTS)/eco_counts.txt; echo; \
	  printf '%-6s %-6s %-6s %10s %6s %10s %6s\n' mode corner check 'B1 worst' count 'B2 worst' count; \
	  paste $(B1_RESULTS)/figures_b1.txt $(B2_RESULTS)/figures_b2.txt \
	    | awk '{ printf "%-6s %-6s %-6s %10.1f %6d %10.1f %6d\n", $$1, $$2, $$3, $$4, $$5, $$10, $$11 }'; \
	  echo; echo "slack in ps with the failing ends, or the worst transition in ps with the pins over 100 ps"; \
	} > $(B2_REPORT)
	cat $(B2_REPORT)

# the worst paths of the change, the reads and loop beside it and hold on the routed database, for the
# run record
.PHONY: b2-path-report
b2-path-report:
	env $(ECO_SDC) ECO_ODB=$(B2_RESULTS)/6_final.odb ECO_SPEF=$(B2_RESULTS)/6_final.spef \
	    B2_TOUCHED=$(B2_RESULTS)/nets_touched.txt B2_NETS=$(B2_RESULTS)/net_report.txt \
	    $(B2_ORFS) run RUN_SCRIPT=$(abspath eco/b2_paths.tcl) RUN_LOG_NAME_STEM=6_b2_paths > /dev/null \
	    || { tail -n 30 $(B2_LOGS)/6_b2_paths.log; exit 1; }
	grep -c "^paths: " $(B2_LOGS)/6_b2_paths.log
	cat $(B2_RESULTS)/net_report.txt
