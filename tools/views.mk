# hand-off views of a routed revision with laypnr, and the check of its abstract against the M7 reservation
# include after tools/synth.mk and tools/layout.mk, whose variables it reads
VIEW_THREADS := 4
VIEW_LAYPNR = $(LAYPNR) -exit -no_init -threads $(VIEW_THREADS)

# configurations
# the Makefile sets the grade's results folder after including this file, so VIEW_1GHZ expands late
VIEW_A0 := VIEW_NAME=a0 VIEW_DB=$(FLOW_RESULTS)/6_final.odb VIEW_CONSTRAINTS=constraints
VIEW_B0 := VIEW_NAME=b0 VIEW_DB=$(abspath $(BUILD)/eco/results/asap7/$(TOP)/b0/6_final.odb) VIEW_CONSTRAINTS=eco \
    VIEW_SDC_SOURCED=constraints
VIEW_B1 := VIEW_NAME=b1 VIEW_DB=$(abspath $(BUILD)/b1/eco/results/asap7/$(TOP)/b1/6_final.odb) VIEW_CONSTRAINTS=eco \
    VIEW_SDC_SOURCED=constraints
VIEW_B2 := VIEW_NAME=b2 VIEW_DB=$(abspath $(BUILD)/b2/eco/results/asap7/$(TOP)/b2/6_final.odb) VIEW_CONSTRAINTS=eco \
    VIEW_SDC_SOURCED=constraints
VIEW_1GHZ = VIEW_NAME=1ghz VIEW_DB=$(GRADE_1GHZ_RESULTS)/6_final.odb VIEW_CONSTRAINTS=constraints/1ghz
VIEW_COMPACT = VIEW_NAME=compact VIEW_DB=$(COMPACT_RESULTS)/6_final.odb VIEW_CONSTRAINTS=constraints/compact
VIEW_NAME ?= a0
VIEW_DB ?= $(FLOW_RESULTS)/6_final.odb
VIEW_CONSTRAINTS ?= constraints
VIEW_DIR = $(BUILD)/views/$(VIEW_NAME)
VIEW_LOGS = $(VIEW_DIR)/logs

# corners and modes
# the SRAM has a typical view only, and the same file serves every corner
VIEW_CORNERS := ss tt ff
VIEW_LIBS_ss := $(SYNTH_LIBS)
VIEW_LIBS_tt := $(subst _SS_,_TT_,$(SYNTH_LIBS))
VIEW_LIBS_ff := $(subst _SS_,_FF_,$(SYNTH_LIBS))
VIEW_MODES := func shift
VIEW_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
VIEW_TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

# abstract on M7: shapes merge only where they nearly touch, since the reserved groups are 0.544 um
# apart from edge to edge and the tool's default factor of 10 closes gaps of up to 0.64 um
VIEW_BLOAT_FACTOR ?= 0

# the port pair of each mode compared between the model and the routed database, which in shift are the two
# ends of chain 0 on clk_core. The difference allowed covers the model's load tables, which are read between
# their points
VIEW_INPUT_func := cell_in_data[0]
VIEW_OUTPUT_func := cell_out_data[0]
VIEW_INPUT_shift := scan_in[0]
VIEW_OUTPUT_shift := scan_out[0]
VIEW_TOLERANCE_PS := 2

# the models are written from copies of the constraints without set_driving_cell, so that the driver of
# the clock port cannot count into every arc. A folder whose SDCs the configuration's own source by a
# relative path is named in VIEW_SDC_SOURCED and copied beside them, so that those are stripped too
VIEW_SDC_SOURCED ?=
VIEW_SDC_SOURCES = $(sort $(wildcard $(VIEW_CONSTRAINTS)/*.sdc $(addsuffix /*.sdc,$(VIEW_SDC_SOURCED))))
VIEW_SDC_COPIES = $(addprefix $(VIEW_DIR)/sdc/,$(VIEW_SDC_SOURCES))
VIEW_MODEL_SDC_DIR = $(VIEW_DIR)/sdc/$(VIEW_CONSTRAINTS)

VIEW_LAYOUT_FILES = $(VIEW_DIR)/$(TOP).lef $(VIEW_DIR)/$(TOP).v $(VIEW_DIR)/$(TOP)_physical.v $(VIEW_DIR)/$(TOP)_wrapper.v
VIEW_SPEFS = $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(TOP)_$(corner).spef)
VIEW_MODELS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(TOP)_$(mode)_$(corner).lib))
VIEW_FILES = $(VIEW_DIR)/$(TOP).gds $(VIEW_LAYOUT_FILES) $(VIEW_SPEFS) $(VIEW_MODELS) \
    $(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/$(TOP)_$(mode).sdc)
VIEW_PORT_LOGS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
    $(VIEW_DIR)/ports_model_$(mode)_$(corner).log $(VIEW_DIR)/ports_routed_$(mode)_$(corner).log))

.PHONY: views-a0 views-b0 views-b1 views-b2 views-1ghz views-compact m7-check-a0 m7-check-b0 m7-check-b1 \
    m7-check-b2 m7-check-1ghz m7-check-compact port-timing-b1 port-timing-b2 \
    m7-check-broken views views-compare m7-check m7-check-fails views-compare-broken port-timing-a0 port-timing-b0 \
    port-timing-1ghz port-timing-compact port-timing \
    doc-port-timing doc-port-timing-broken

views-a0:
	time $(MAKE) --no-print-directory views $(VIEW_A0)

views-b0:
	time $(MAKE) --no-print-directory views $(VIEW_B0)

views-b1:
	time $(MAKE) --no-print-directory views $(VIEW_B1)

views-b2:
	time $(MAKE) --no-print-directory views $(VIEW_B2)

views-1ghz:
	time $(MAKE) --no-print-directory views $(VIEW_1GHZ)

views-compact:
	time $(MAKE) --no-print-directory views $(VIEW_COMPACT)

m7-check-a0:
	time $(MAKE) --no-print-directory m7-check $(VIEW_A0)

m7-check-b0:
	time $(MAKE) --no-print-directory m7-check $(VIEW_B0)

m7-check-b1:
	time $(MAKE) --no-print-directory m7-check $(VIEW_B1)

m7-check-b2:
	time $(MAKE) --no-print-directory m7-check $(VIEW_B2)

m7-check-1ghz:
	time $(MAKE) --no-print-directory m7-check $(VIEW_1GHZ)

m7-check-compact:
	time $(MAKE) --no-print-directory m7-check $(VIEW_COMPACT)

# the check must fail on an abstract of A0 written with the tool's default merge distance
m7-check-broken:
	time $(MAKE) --no-print-directory m7-check-fails $(VIEW_A0) VIEW_NAME=broken VIEW_BLOAT_FACTOR=10

views: $(VIEW_FILES) views-compare
	ls -l $(VIEW_FILES) $(VIEW_DIR)/compare.txt

# layout views
$(VIEW_DIR)/$(TOP).gds: $(VIEW_DB:.odb=.gds)
	mkdir -p $(@D)
	cp $< $@

$(VIEW_LAYOUT_FILES) &: $(VIEW_DB) scripts/views_layout.tcl
	mkdir -p $(VIEW_LOGS)
	time env VIEW_DB=$(VIEW_DB) VIEW_DIR=$(VIEW_DIR) VIEW_BLOAT_FACTOR=$(VIEW_BLOAT_FACTOR) VIEW_LEF=$(VIEW_DIR)/$(TOP).lef \
	    $(VIEW_LAYPNR) scripts/views_layout.tcl > $(VIEW_LOGS)/layout.log 2>&1 || { tail -n 20 $(VIEW_LOGS)/layout.log; exit 1; }
	grep '^views:' $(VIEW_LOGS)/layout.log
	grep -Eq '^ *(FILLER|DECAP|TAPCELL)' $(VIEW_DIR)/$(TOP)_physical.v
	! grep -Eq '^ *(FILLER|DECAP|TAPCELL)' $(VIEW_DIR)/$(TOP).v

# constraints for the models
$(VIEW_DIR)/sdc/%.sdc: %.sdc
	mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@
	! grep -q 'set_driving_cell' $@

# parasitics, one session a corner
$(VIEW_DIR)/$(TOP)_%.spef: $(VIEW_DB) scripts/views_timing.tcl
	mkdir -p $(VIEW_LOGS)
	time env VIEW_TASK=extract VIEW_DB=$(VIEW_DB) VIEW_LIBS="$(VIEW_LIBS_$*)" VIEW_RULES=$(VIEW_RULES) VIEW_SPEF=$@ \
	    $(VIEW_LAYPNR) scripts/views_timing.tcl > $(VIEW_LOGS)/extract_$*.log 2>&1 || { tail -n 20 $(VIEW_LOGS)/extract_$*.log; exit 1; }

# one session a mode and corner: the model, then the port pair in the model, instantiated alone, and in the
# routed database
define VIEW_MODE_RULES
$(VIEW_DIR)/$(TOP)_$(1)_%.lib: $(VIEW_DIR)/$(TOP)_%.spef $(VIEW_SDC_COPIES) scripts/views_timing.tcl
	time env VIEW_TASK=model VIEW_DB=$(VIEW_DB) VIEW_LIBS="$$(VIEW_LIBS_$$*)" VIEW_SDC=$(VIEW_MODEL_SDC_DIR)/$(1).sdc \
	    VIEW_SPEF=$$< VIEW_MODEL=$$@ \
	    $(VIEW_LAYPNR) scripts/views_timing.tcl > $(VIEW_LOGS)/model_$(1)_$$*.log 2>&1 || { tail -n 20 $(VIEW_LOGS)/model_$(1)_$$*.log; exit 1; }

$(VIEW_DIR)/ports_model_$(1)_%.log: $(VIEW_DIR)/$(TOP)_$(1)_%.lib $(VIEW_DIR)/$(TOP)_wrapper.v $(VIEW_SDC_COPIES) scripts/views_timing.tcl
	env VIEW_TASK=ports VIEW_LIBS="$$(VIEW_LIBS_$$*) $$<" VIEW_NETLIST=$(VIEW_DIR)/$(TOP)_wrapper.v VIEW_TOP=$(TOP)_wrapper \
	    VIEW_SDC=$(VIEW_MODEL_SDC_DIR)/$(1).sdc VIEW_INPUT='$(VIEW_INPUT_$(1))' VIEW_OUTPUT='$(VIEW_OUTPUT_$(1))' \
	    $(VIEW_LAYPNR) scripts/views_timing.tcl > $$@.tmp 2>&1 || { tail -n 20 $$@.tmp; exit 1; }
	mv $$@.tmp $$@

$(VIEW_DIR)/ports_routed_$(1)_%.log: $(VIEW_DIR)/$(TOP)_%.spef $(VIEW_SDC_COPIES) scripts/views_timing.tcl
	env VIEW_TASK=ports VIEW_DB=$(VIEW_DB) VIEW_LIBS="$$(VIEW_LIBS_$$*)" VIEW_SPEF=$$< \
	    VIEW_SDC=$(VIEW_MODEL_SDC_DIR)/$(1).sdc VIEW_INPUT='$(VIEW_INPUT_$(1))' VIEW_OUTPUT='$(VIEW_OUTPUT_$(1))' \
	    $(VIEW_LAYPNR) scripts/views_timing.tcl > $$@.tmp 2>&1 || { tail -n 20 $$@.tmp; exit 1; }
	mv $$@.tmp $$@
endef
$(foreach mode,$(VIEW_MODES),$(eval $(call VIEW_MODE_RULES,$(mode))))

# the constraints of each mode as the database resolves them, at the slow corner
$(VIEW_DIR)/$(TOP)_%.sdc: $(VIEW_CONSTRAINTS)/%.sdc $(VIEW_DIR)/$(TOP)_ss.spef scripts/views_timing.tcl
	time env VIEW_TASK=sdc VIEW_DB=$(VIEW_DB) VIEW_LIBS="$(VIEW_LIBS_ss)" VIEW_SDC=$< \
	    VIEW_SPEF=$(VIEW_DIR)/$(TOP)_ss.spef VIEW_SDC_OUT=$@ \
	    $(VIEW_LAYPNR) scripts/views_timing.tcl > $(VIEW_LOGS)/sdc_$*.log 2>&1 || { tail -n 20 $(VIEW_LOGS)/sdc_$*.log; exit 1; }

# runs every time, so that a failed comparison is never taken as up to date
VIEW_COMPARE = python3 scripts/views_compare.py --tolerance $(VIEW_TOLERANCE_PS) \
    $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
    --case $(mode) $(corner) $(VIEW_DIR)/ports_model_$(mode)_$(corner).log $(VIEW_DIR)/ports_routed_$(mode)_$(corner).log))

views-compare: $(VIEW_PORT_LOGS)
	$(VIEW_COMPARE) --out $(VIEW_DIR)/compare.txt

# the comparison must fail when the shift model of the 1 GHz grade stands in for A0's, at SS with the
# usual tolerance: the two layouts end chain 0 on other registers
VIEW_BROKEN_DIR := $(BUILD)/views/broken
views-compare-broken:
	$(MAKE) --no-print-directory $(BUILD)/views/a0/ports_routed_shift_ss.log $(VIEW_A0)
	$(MAKE) --no-print-directory $(BUILD)/views/1ghz/ports_model_shift_ss.log $(VIEW_1GHZ)
	mkdir -p $(VIEW_BROKEN_DIR)
	rm -f $(VIEW_BROKEN_DIR)/compare_shift.txt
	! python3 scripts/views_compare.py --tolerance $(VIEW_TOLERANCE_PS) --out $(VIEW_BROKEN_DIR)/compare_shift.txt \
	    --case shift ss $(BUILD)/views/1ghz/ports_model_shift_ss.log $(BUILD)/views/a0/ports_routed_shift_ss.log
	grep -Eq '^FAIL ss shift (late|early) (rise|fall) at scan_out\[0\]: ' $(VIEW_BROKEN_DIR)/compare_shift.txt
	grep -qx 'views compare: FAIL' $(VIEW_BROKEN_DIR)/compare_shift.txt
	@echo "views-compare-broken: the grade's shift model differs from A0's routed database"

# M7 reservation
$(VIEW_DIR)/m7_tracks.txt: $(VIEW_DB) flow/m7_reserve.tcl scripts/m7_tracks.tcl
	mkdir -p $(VIEW_LOGS)
	M7_DB=$(VIEW_DB) M7_RESERVE=flow/m7_reserve.tcl M7_TRACKS=$@ \
	    $(VIEW_LAYPNR) scripts/m7_tracks.tcl > $(VIEW_LOGS)/m7_tracks.log 2>&1 || { tail -n 20 $(VIEW_LOGS)/m7_tracks.log; exit 1; }
	grep -E '^m7 (reserve|tracks):' $(VIEW_LOGS)/m7_tracks.log

# the spacing check of the wires on the reserved tracks and the router's own check of the same test top
# both run before the verdict, so that each one's findings are printed
M7_CHECK = python3 scripts/m7_check.py --abstract $(VIEW_DIR)/$(TOP).lef --lef $(VIEW_TECH_LEF) \
    --tracks $(VIEW_DIR)/m7_tracks.txt --test-def $(VIEW_DIR)/m7_test.def --tile-def $(VIEW_DB:.odb=.def) \
    > $(VIEW_DIR)/m7_check.txt; spacing=$$?; cat $(VIEW_DIR)/m7_check.txt; \
    M7_LEFS="$(VIEW_TECH_LEF) $(VIEW_DIR)/$(TOP).lef" M7_TEST_DEF=$(VIEW_DIR)/m7_test.def M7_DRC=$(VIEW_DIR)/m7_drc.rpt \
    $(VIEW_LAYPNR) scripts/m7_drc.tcl > $(VIEW_LOGS)/m7_drc.log 2>&1; drc=$$?; \
    grep '^m7 drc:' $(VIEW_LOGS)/m7_drc.log || { tail -n 20 $(VIEW_LOGS)/m7_drc.log; drc=2; }

m7-check: $(VIEW_DIR)/$(TOP).lef $(VIEW_DIR)/m7_tracks.txt
	@$(M7_CHECK); \
	[ $$spacing -eq 0 ] && [ $$drc -eq 0 ] && echo "m7-check: the reserved tracks are open in $(VIEW_DIR)/$(TOP).lef"

m7-check-fails: $(VIEW_DIR)/$(TOP).lef $(VIEW_DIR)/m7_tracks.txt
	@$(M7_CHECK); \
	[ $$spacing -eq 1 ] && grep -q '^FAIL reserved M7 tracks blocked' $(VIEW_DIR)/m7_check.txt && \
	[ $$drc -eq 1 ] && grep -Eq '^m7 drc: [1-9][0-9]* violations' $(VIEW_LOGS)/m7_drc.log && \
	echo "m7-check-broken: both checks find the blocked tracks in $(VIEW_DIR)/$(TOP).lef"

# port timing of the cell and credit ports, one session a corner, with the routed parasitics of the views
port-timing-a0:
	time $(MAKE) --no-print-directory port-timing $(VIEW_A0)

port-timing-b0:
	time $(MAKE) --no-print-directory port-timing $(VIEW_B0)

port-timing-b1:
	time $(MAKE) --no-print-directory port-timing $(VIEW_B1)

port-timing-b2:
	time $(MAKE) --no-print-directory port-timing $(VIEW_B2)

port-timing-1ghz:
	time $(MAKE) --no-print-directory port-timing $(VIEW_1GHZ)

port-timing-compact:
	time $(MAKE) --no-print-directory port-timing $(VIEW_COMPACT)

PORT_TIMING_LOGS = $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/port_timing_$(corner).log)

port-timing: $(PORT_TIMING_LOGS) $(VIEW_DIR)/$(TOP)_func.sdc
	python3 scripts/port_timing_table.py --config $(VIEW_NAME) $(VIEW_DIR)

$(VIEW_DIR)/port_timing_%.log: $(VIEW_DIR)/$(TOP)_%.spef $(VIEW_SDC_COPIES) scripts/port_timing.tcl
	time env PORT_DB=$(VIEW_DB) PORT_LIBS="$(VIEW_LIBS_$*)" PORT_SPEF=$< PORT_SDC=$(VIEW_MODEL_SDC_DIR)/func.sdc \
	    $(VIEW_LAYPNR) scripts/port_timing.tcl > $@.tmp 2>&1 || { tail -n 20 $@.tmp; exit 1; }
	mv $@.tmp $@

# the integration table of all five configurations
PORT_TIMING_CONFIGS := --config A0 $(BUILD)/views/a0 --config B0 $(BUILD)/views/b0 --config B1 $(BUILD)/views/b1 --config B2 $(BUILD)/views/b2 \
    --config '1 GHz grade' $(BUILD)/views/1ghz \
    --config 'compact derivative' $(BUILD)/views/compact

doc-port-timing: port-timing-a0 port-timing-b0 port-timing-b1 port-timing-b2 port-timing-1ghz port-timing-compact
	python3 scripts/port_timing_table.py $(PORT_TIMING_CONFIGS) --out doc/port_timing.rst

# the table must not be written from a log that lacks a figure
doc-port-timing-broken: port-timing-a0
	mkdir -p $(VIEW_BROKEN_DIR)/port_timing
	rm -f $(VIEW_BROKEN_DIR)/port_timing/port_timing.rst
	cp $(BUILD)/views/a0/$(TOP)_func.sdc $(BUILD)/views/a0/port_timing_tt.log $(BUILD)/views/a0/port_timing_ff.log \
	    $(VIEW_BROKEN_DIR)/port_timing/
	grep -v '^port timing late ' $(BUILD)/views/a0/port_timing_ss.log > $(VIEW_BROKEN_DIR)/port_timing/port_timing_ss.log
	! python3 scripts/port_timing_table.py --config A0 $(VIEW_BROKEN_DIR)/port_timing \
	    --out $(VIEW_BROKEN_DIR)/port_timing/port_timing.rst > $(VIEW_BROKEN_DIR)/port_timing/table.log 2>&1
	cat $(VIEW_BROKEN_DIR)/port_timing/table.log
	grep -q '^port timing table: .*port_timing_ss.log has no late figure' $(VIEW_BROKEN_DIR)/port_timing/table.log
	test ! -e $(VIEW_BROKEN_DIR)/port_timing/port_timing.rst
