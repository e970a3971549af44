# equivalence of the last netlist of the flow with the RTL, by eqcheck
ifndef EQCHECK_MK
EQCHECK_MK := 1

EQ_NETLIST ?= $(SYNTH_NETLIST)
EQ_DIR ?= $(BUILD)/synth/eqcheck
EQ_WALL_S ?= 3600
# below 8 groups the queue pointers are read past the end of their arrays by group numbers that never
# occur, which the reference gives as x; with free such an x would have to match every value
EQ_GOLDEN_X ?= dont_care
EQ_PHYSICAL_CELLS := TAPCELL* FILLER* DECAP*

comma := ,
empty :=
space := $(empty) $(empty)
EQ_LIBERTY := [$(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(SYNTH_LIBS),'$(lib)')))]

.PHONY: eqcheck

# eqcheck refuses inputs in its working folder and paths through links, so the job runs in the real
# folder with its inputs one level down; the scan outputs come off both designs and scan_en is held at 0
eqcheck: $(EQ_NETLIST) $(SYNTH_NETLIST)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	gatesyn ref --top $(TOP) $(addprefix --lib ,$(SYNTH_LIBS)) $(addprefix -G ,$(SYNTH_PARAMETERS)) \
	    --threads $(THREADS) --remove-port scan_out --findings $(EQ_DIR)/in/ref.findings \
	    -o $(EQ_DIR)/in/ref.v $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1 || { cat $(EQ_DIR)/ref.log; exit 1; }
	python3 scripts/strip_netlist.py $(EQ_NETLIST) $(EQ_DIR)/in/net.v --top $(TOP) --port scan_out \
	    $(foreach cell,$(EQ_PHYSICAL_CELLS),--drop-cell '$(cell)')
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/ref.v', 'in/ref.v.boxes']" \
	    "  - ['in/net.v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: '$(TOP)'" \
	    "verilog_design2_top: '$(TOP)'" \
	    "liberty_files: $(EQ_LIBERTY)" \
	    "mode: replace" \
	    "golden_x: $(EQ_GOLDEN_X)" \
	    "coarse_cells: true" \
	    "clock: ['clk_core', 'clk_csr']" \
	    "control_rule: off" \
	    "constants: {scan_en: 0}" \
	    "hints: ['in/stages']" \
	    "threads: $(THREADS)" \
	    "budget_wall_s: $(EQ_WALL_S)" \
	    "report_json: report.json" \
	    "log_file: eqcheck.log" \
	    > $(EQ_DIR)/job.yaml
	cd $$(realpath $(EQ_DIR)) && { time eqcheck --config job.yaml > run.log 2>&1; } 2> time.txt; \
	    status=$$?; grep -h 'Verdict' run.log || tail -n 20 run.log; cat time.txt; exit $$status

endif
