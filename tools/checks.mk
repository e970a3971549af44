# own checks of the netlists and the layout: scan flush and unknowns after reset in Poppy, layout measures
# include after tools/synth.mk and tools/layout.mk, whose variables it reads
CHECKS_DIR ?= $(BUILD)/checks
SIM_THREADS ?= 4
POPPY_SIM := poppy sim -nospecify --timescale 1ns/1ps --threads $(SIM_THREADS)

# the kit has RVT models only, so the LVT and SLVT names are wrappers of them, and the kit's files are read in place
CELL_MODELS := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)
CELL_WRAPPERS := $(CHECKS_DIR)/cells.v
SIM_SRAM_MODEL ?= tb/models/fakeregfile_64x64.sv
SIM_MODELS := $(CELL_WRAPPERS) $(CELL_MODELS) $(SIM_SRAM_MODEL)

# netlists: the final one where routing has written it, else one written from the placed database
PLACED_NETLIST := $(CHECKS_DIR)/placed.v
FINAL_NETLIST := $(FLOW_RESULTS)/6_final.v
CHECK_NETLIST ?= $(if $(wildcard $(FINAL_NETLIST)),$(FINAL_NETLIST),$(PLACED_NETLIST))
SCAN_CHAINS := $(FLOW_RESULTS)/scan_chains.txt
# a revision's chain order traced in its own netlist (scripts/scan_trace.py), which must be the order of the
# chain file that the layout was stitched by; a revision's checks give it as SCAN_CHAINS
TRACED_CHAINS := $(CHECKS_DIR)/scan_chains_traced.txt
CHAIN_REFERENCE ?= $(FLOW_RESULTS)/scan_chains.txt

# planted faults: the scan inputs of two registers in the middle of chains 1 and 4 swap nets,
# and the core reset synchronizer's second stage loses its reset
SCAN_FAULT ?= --swap chain:1:1000 SI chain:4:1000 SI
RESET_FAULT ?= --cut 'u_core_reset.stage[1]$$_DFF_PN0_' RESETN

# layout measures
FINAL_DEF := $(FLOW_RESULTS)/6_final.def
FINAL_SPEF := $(FLOW_RESULTS)/6_final.spef
MEASURE_DEF ?= $(if $(wildcard $(FINAL_DEF)),$(FINAL_DEF),$(PLACED_DEF))
CHECK_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/$(LAYOUT_SRAM).lef
MEASURE = python3 scripts/measure_layout.py $(1) --lef $(CHECK_LEFS)
# for example --hold-pattern, where an ECO names its hold buffers otherwise than the router
MEASURE_OPTIONS ?=
CLOCK_REPORT := $(CHECKS_DIR)/clocks.txt

.PHONY: scan-flush scan-flush-broken scan-trace-broken xcheck xcheck-broken measure measure-clocks measure-cases checks

checks: scan-flush scan-flush-broken xcheck xcheck-broken measure measure-cases

$(CELL_WRAPPERS): scripts/cell_models.py $(CELL_MODELS)
	mkdir -p $(CHECKS_DIR)
	python3 scripts/cell_models.py $(CELL_MODELS) $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v --out $@

$(PLACED_NETLIST): $(PLACED_DEF)
	mkdir -p $(CHECKS_DIR)
	ODB_FILE=$(FLOW_RESULTS)/3_3_place_gp.odb VERILOG_FILE=$(abspath $@) \
	    $(LAYPNR) -exit -no_init -threads 4 $(FLOW_HOME)/scripts/write_verilog.tcl > $(CHECKS_DIR)/placed_netlist.log 2>&1

# scan flush in shift mode through every chain of the netlist
scan-flush: $(CHECK_NETLIST) $(CELL_WRAPPERS) $(SCAN_CHAINS)
	@echo "scan flush of $(CHECK_NETLIST)"
	time $(POPPY_SIM) --top scan_flush_tb $(SIM_MODELS) $(CHECK_NETLIST) tests/netlist/scan_flush_tb.sv \
	    +chains=$(SCAN_CHAINS) > $(CHECKS_DIR)/scan_flush.log 2>&1 || { cat $(CHECKS_DIR)/scan_flush.log; exit 1; }
	grep '^scan flush' $(CHECKS_DIR)/scan_flush.log

# the flush must fail on a copy of the netlist with two chains crossed, and a compile error does not count
scan-flush-broken: $(CHECK_NETLIST) $(CELL_WRAPPERS) $(SCAN_CHAINS)
	python3 scripts/netlist_fault.py $(CHECK_NETLIST) $(CHECKS_DIR)/scan_broken.v --chains $(SCAN_CHAINS) $(SCAN_FAULT)
	! $(POPPY_SIM) --top scan_flush_tb $(SIM_MODELS) $(CHECKS_DIR)/scan_broken.v tests/netlist/scan_flush_tb.sv \
	    +chains=$(SCAN_CHAINS) > $(CHECKS_DIR)/scan_broken.log 2>&1
	grep -E '^scan flush: (scan_out|chain .* (passed|failed)|[0-9]+ of)' $(CHECKS_DIR)/scan_broken.log
	grep -q 'chains failed' $(CHECKS_DIR)/scan_broken.log
	@echo "scan-flush-broken: the crossed chains are found"

$(TRACED_CHAINS): $(CHECK_NETLIST) scripts/scan_trace.py
	mkdir -p $(CHECKS_DIR)
	python3 scripts/scan_trace.py $(CHECK_NETLIST) --out $@.new --reference $(CHAIN_REFERENCE) \
	    --links $(CHECKS_DIR)/scan_links.txt > $(CHECKS_DIR)/scan_trace.txt || { cat $(CHECKS_DIR)/scan_trace.txt; exit 1; }
	tail -n 1 $(CHECKS_DIR)/scan_trace.txt
	mv $@.new $@

# the trace must fail on a copy of the netlist with two chains crossed
scan-trace-broken: $(CHECK_NETLIST) $(CHAIN_REFERENCE)
	mkdir -p $(CHECKS_DIR)
	python3 scripts/netlist_fault.py $(CHECK_NETLIST) $(CHECKS_DIR)/scan_trace_broken.v --chains $(CHAIN_REFERENCE) $(SCAN_FAULT)
	! python3 scripts/scan_trace.py $(CHECKS_DIR)/scan_trace_broken.v --out $(CHECKS_DIR)/scan_trace_broken.list \
	    --reference $(CHAIN_REFERENCE) > $(CHECKS_DIR)/scan_trace_broken.txt
	grep '^FAIL' $(CHECKS_DIR)/scan_trace_broken.txt
	grep -qx 'FAIL chain 1: scan_out\[1\] leads back to scan_in\[4\]' $(CHECKS_DIR)/scan_trace_broken.txt
	grep -qx 'FAIL chain 4: scan_out\[4\] leads back to scan_in\[1\]' $(CHECKS_DIR)/scan_trace_broken.txt
	@echo "scan-trace-broken: the crossed chains are found"

# no unknown control output after reset, on the synthesized netlist and the layout's
# a check takes the synthesized netlist as it stands, and starts synthesis only where there is none
XCHECK_NETLISTS ?= $(SYNTH_NETLIST) $(CHECK_NETLIST)
SYNTH_IF_MISSING := $(if $(wildcard $(SYNTH_NETLIST)),,synth)
# the netlist that the failing case cuts; a revision's checks cut its final netlist
XCHECK_FAULT_NETLIST ?= $(SYNTH_NETLIST)

xcheck: $(CHECK_NETLIST) $(CELL_WRAPPERS) $(SYNTH_IF_MISSING)
	for netlist in $(XCHECK_NETLISTS); do \
	    echo "unknowns after reset in $$netlist"; \
	    log=$(CHECKS_DIR)/xcheck_$$(basename $$netlist .v).log; \
	    time $(POPPY_SIM) --top reset_x_tb $(SIM_MODELS) $$netlist tests/netlist/reset_x_tb.sv > $$log 2>&1 \
	        || { cat $$log; exit 1; }; \
	    grep '^reset x' $$log; \
	done

xcheck-broken: $(CELL_WRAPPERS) $(SYNTH_IF_MISSING)
	python3 scripts/netlist_fault.py $(XCHECK_FAULT_NETLIST) $(CHECKS_DIR)/reset_cut.v $(RESET_FAULT)
	! $(POPPY_SIM) --top reset_x_tb $(SIM_MODELS) $(CHECKS_DIR)/reset_cut.v tests/netlist/reset_x_tb.sv \
	    > $(CHECKS_DIR)/xcheck_broken.log 2>&1
	grep -m 4 'reset x' $(CHECKS_DIR)/xcheck_broken.log
	grep -Eq 'reset x: [1-9][0-9]* samples of an unknown control output' $(CHECKS_DIR)/xcheck_broken.log
	@echo "xcheck-broken: the cut reset is found"

# clock insertion delay and skew of the routed design, at the slow corner with its extracted parasitics
measure-clocks: $(FINAL_DEF) $(FINAL_SPEF)
	mkdir -p $(CHECKS_DIR)
	time env CLOCK_LEFS="$(CHECK_LEFS)" CLOCK_LIBS="$(SYNTH_LIBS)" CLOCK_DEF=$(FINAL_DEF) CLOCK_SDC=$(LAYOUT_SDC) \
	    CLOCK_SPEF=$(FINAL_SPEF) CLOCK_RC=$(PLATFORM_DIR)/setRC.tcl \
	    openroad -exit -no_init -threads 4 scripts/clock_report.tcl > $(CLOCK_REPORT) 2>&1 \
	    || { tail -n 20 $(CLOCK_REPORT); exit 1; }

measure: $(MEASURE_DEF) $(if $(wildcard $(FINAL_DEF)),measure-clocks)
	mkdir -p $(CHECKS_DIR)
	$(if $(wildcard $(FINAL_DEF)),,@echo "no routed design yet: clock insertion delay and skew are not measured")
	$(call MEASURE,$(MEASURE_DEF) --floorplan $(FLOORPLAN_DEF_OUT) --json $(CHECKS_DIR)/measure.json \
	    $(if $(wildcard $(FINAL_DEF)),--clock-report $(CLOCK_REPORT)) $(MEASURE_OPTIONS))

# every limited measure must fail on its bad case, and only that measure
measure-cases:
	mkdir -p $(CHECKS_DIR)
	! $(call MEASURE,tests/cases/measure_slvt_over.def) > $(CHECKS_DIR)/measure_slvt_over.txt
	grep -x 'FAIL SLVT share .*' $(CHECKS_DIR)/measure_slvt_over.txt
	! $(call MEASURE,tests/cases/measure_m7_crowded.def) > $(CHECKS_DIR)/measure_m7_crowded.txt
	grep -x 'FAIL M7 tracks left free.*' $(CHECKS_DIR)/measure_m7_crowded.txt
	! $(call MEASURE,tests/cases/measure_hold_over.def) > $(CHECKS_DIR)/measure_hold_over.txt
	grep -x 'FAIL hold buffers.*' $(CHECKS_DIR)/measure_hold_over.txt
	test $$(cat $(CHECKS_DIR)/measure_*_over.txt $(CHECKS_DIR)/measure_m7_crowded.txt | grep -c '^FAIL') -eq 3
	@echo "measure-cases: each bad case fails its own measure"

# reading aids for the run record: clock sinks by class, hold-buffer chains by what they feed, and the
# worst paths into the allocator and the crossbar with the crossbar's longest nets, at SS
REVIEW_ODB ?= $(FLOW_RESULTS)/6_final.odb
REVIEW_SDC ?= $(FLOW_RESULTS)/6_final.sdc
REVIEW_SPEF ?= $(FLOW_RESULTS)/6_final.spef
REVIEW_DIR ?= $(CHECKS_DIR)/review

.PHONY: clock-review path-report

clock-review: $(REVIEW_ODB)
	mkdir -p $(REVIEW_DIR)
	SINKS_ODB=$(REVIEW_ODB) SINKS_SDC=$(REVIEW_SDC) SINKS_SPEF=$(REVIEW_SPEF) SINKS_LIBS="$(SYNTH_LIBS)" \
	    SINKS_CLOCK=clk_core SINKS_OUT=$(REVIEW_DIR)/clock_sinks.csv \
	    $(LAYPNR) -exit -no_init -threads 4 tools/clock_sinks.tcl > $(REVIEW_DIR)/clock_sinks.log 2>&1 \
	    || { tail -n 20 $(REVIEW_DIR)/clock_sinks.log; exit 1; }
	HOLD_ODB=$(REVIEW_ODB) HOLD_OUT=$(REVIEW_DIR)/hold_buffers.csv \
	    $(LAYPNR) -exit -no_init -threads 4 scripts/hold_buffers.tcl > $(REVIEW_DIR)/hold_buffers.log 2>&1 \
	    || { tail -n 20 $(REVIEW_DIR)/hold_buffers.log; exit 1; }
	python3 scripts/clock_review.py --sinks $(REVIEW_DIR)/clock_sinks.csv --holds $(REVIEW_DIR)/hold_buffers.csv \
	    | tee $(REVIEW_DIR)/clock_review.txt

path-report: $(REVIEW_ODB)
	mkdir -p $(REVIEW_DIR)
	PATHS_ODB=$(REVIEW_ODB) PATHS_SDC=$(LAYOUT_SDC) PATHS_SPEF=$(REVIEW_SPEF) PATHS_LIBS="$(SYNTH_LIBS)" \
	    $(LAYPNR) -exit -no_init -threads 4 tools/path_report.tcl > $(REVIEW_DIR)/paths_ss.txt 2>&1 \
	    || { tail -n 20 $(REVIEW_DIR)/paths_ss.txt; exit 1; }
	grep -E -A11 '^paths: [0-9]+ routed' $(REVIEW_DIR)/paths_ss.txt
