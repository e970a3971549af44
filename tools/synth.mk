# synthesis with gatesyn at the slow corner (SS, 0.63 V, 100 C)
FLOW_HOME ?= /opt/orfs/flow
ASAP7_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# LVT first, since the first library sets the units and gives the registers, then SLVT and the SRAM
SYNTH_MACRO_LIB ?= $(ASAP7_LIB)/fakeregfile_64x64.lib
SYNTH_LIBS := $(foreach vt,LVT SLVT, \
    $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
    $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
    $(SYNTH_MACRO_LIB)

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_DIR ?= $(BUILD)/synth
SYNTH_SDC ?= constraints/func.sdc
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SLVT_LIMIT_PCT ?= 28

# NUM_GROUPS overrides the RTL's default, for trial builds in another SYNTH_DIR
NUM_GROUPS ?=
SYNTH_PARAMETERS := $(if $(NUM_GROUPS),NUM_GROUPS=$(NUM_GROUPS))

.PHONY: synth synth-report

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl scripts/cell_report.py
	mkdir -p $(SYNTH_DIR)
	gatesyn tools/synth.tcl top $(TOP) out $(SYNTH_DIR) sdc $(SYNTH_SDC) threads $(THREADS) \
	    libs "$(SYNTH_LIBS)" files "$(RTL_FILES)" parameters "$(SYNTH_PARAMETERS)" \
	    > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 40 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h 'FLOW-04[0-2]' $(SYNTH_DIR)/synth.log
	python3 scripts/cell_report.py $@ --top $(TOP) --liberty $(SYNTH_LIBS) --json $(SYNTH_DIR)/cells.json > $(SYNTH_DIR)/cells.txt

synth-report: $(SYNTH_NETLIST)
	grep -h 'FLOW-04[0-6]' $(SYNTH_DIR)/synth.log
	grep -v '^#' $(SYNTH_DIR)/results.txt
	head -n 40 $(SYNTH_DIR)/endpoints.txt
	python3 scripts/cell_report.py $< --top $(TOP) --liberty $(SYNTH_LIBS) --slvt-limit $(SLVT_LIMIT_PCT)

include tools/eqcheck.mk

# counts by unit: a synthesis of the same RTL with the units kept whole, in its own folder; the flat
# synthesis above stays the one that is laid out, e.g. make synth-units RTL_FILES=... SYNTH_UNITS_DIR=...
SYNTH_UNITS := rtr_ingress rtr_alloc rtr_xbar rtr_egress rtr_csr
SYNTH_UNITS_DIR ?= $(SYNTH_DIR)-units
.PHONY: synth-units
synth-units:
	mkdir -p $(SYNTH_UNITS_DIR)
	gatesyn tools/synth.tcl top $(TOP) out $(SYNTH_UNITS_DIR) sdc $(SYNTH_SDC) threads $(THREADS) \
	    libs "$(SYNTH_LIBS)" files "$(RTL_FILES)" parameters "$(SYNTH_PARAMETERS)" keep "$(SYNTH_UNITS)" \
	    > $(SYNTH_UNITS_DIR)/synth.log 2>&1 || { tail -n 40 $(SYNTH_UNITS_DIR)/synth.log; exit 1; }
	grep -h 'FLOW-040' $(SYNTH_UNITS_DIR)/synth.log
	python3 scripts/cell_report.py $(SYNTH_UNITS_DIR)/$(TOP).v --top $(TOP) --liberty $(SYNTH_LIBS) --by-module \
	    > $(SYNTH_UNITS_DIR)/cells.txt
	cat $(SYNTH_UNITS_DIR)/cells.txt
