# hand-off views of a routed revision with laypnr, and the check of its abstract against the M7 reservation
# include after tools/synth.mk and tools/layout.mk, whose variables it reads
VIEW_THREADS := 4
VIEW_LAYPNR = $(LAYPNR) -exit -no_init -threads $(VIEW_THREADS)

# revisions
VIEW_A0 := VIEW_NAME=a0 VIEW_DB=$(FLOW_RESULTS)/6_final.odb VIEW_CONSTRAINTS=constraints
VIEW_B0 := VIEW_NAME=b0 VIEW_DB=$(abspath $(BUILD)/eco/results/asap7/$(TOP)/b0/6_final.odb) VIEW_CONSTRAINTS=eco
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
VIEW_MODEL_MODE := func
VIEW_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
VIEW_TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

# abstract on M7: shapes merge only where they nearly touch, since the reserved groups are 0.544 um
# apart from edge to edge and the tool's default factor of 10 closes gaps of up to 0.64 um
VIEW_BLOAT_FACTOR ?= 0

# the port pair compared between each corner's model and the routed database; the difference allowed
# covers the model's load tables, which are read between their points
VIEW_INPUT := cell_in_data[0]
VIEW_OUTPUT := cell_out_data[0]
VIEW_TOLERANCE_PS := 2

# the models are written from copies of the constraints without set_driving_cell, so that the driver of
# the clock port cannot count into every arc; the folders are copied whole so that a file sourced by a
# relative path is stripped too
VIEW_SDC_SOURCES = $(sort $(wildcard constraints/*.sdc $(VIEW_CONSTRAINTS)/*.sdc))
VIEW_SDC_COPIES = $(addprefix $(VIEW_DIR)/sdc/,$(VIEW_SDC_SOURCES))
VIEW_MODEL_SDC = $(VIEW_DIR)/sdc/$(VIEW_CONSTRAINTS)/$(VIEW_MODEL_MODE).sdc

VIEW_LAYOUT_FILES = $(VIEW_DIR)/$(TOP).lef $(VIEW_DIR)/$(TOP).v $(VIEW_DIR)/$(TOP)_physical.v $(VIEW_DIR)/$(TOP)_wrapper.v
VIEW_FILES = $(VIEW_DIR)/$(TOP).gds $(VIEW_LAYOUT_FILES) \
    $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(TOP)_$(corner).lib $(VIEW_DIR)/$(TOP)_$(corner).spef) \
    $(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/$(TOP)_$(mode).sdc)

.PHONY: views-a0 views-b0 m7-check-a0 m7-check-b0 m7-check-broken views views-compare m7-check m7-check-fails

views-a0:
	time $(MAKE) --no-print-directory views $(VIEW_A0)

views-b0:
	time $(MAKE) --no-print-directory views $(VIEW_B0)

m7-check-a0:
	time $(MAKE) --no-print-directory m7-check $(VIEW_A0)

m7-check-b0:
	time $(MAKE) --no-print-directory m7-check $(VIEW_B0)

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

# one session a corner: parasitics, then the model
$(VIEW_DIR)/$(TOP)_%.lib $(VIEW_DIR)/$(TOP)_%.spef: $(VIEW_DB) $(VIEW_SDC_COPIES) scripts/views_timing.tcl
	mkdir -p $(VIEW_LOGS)
	time env VIEW_TASK=model VIEW_DB=$(VIEW_DB) VIEW_LIBS="$(VIEW_LIBS_$*)" VIEW_SDC=$(VIEW_MODEL_SDC) \
	    VIEW_RULES=$(VIEW_RULES) VIEW_SPEF=$(VIEW_DIR)/$(TOP)_$*.spef VIEW_MODEL=$(VIEW_DIR)/$(TOP)_$*.lib \
	    $(VIEW_LAYPNR) scripts/views_timing.tcl > $(VIEW_LOGS)/model_$*.log 2>&1 || { tail -n 20 $(VIEW_LOGS)/model_$*.log; exit 1; }

# the constraints of each mode as the database resolves them, at the slow corner
$(VIEW_DIR)/$(TOP)_%.sdc: $(VIEW_CONSTRAINTS)/%.sdc $(VIEW_DIR)/$(TOP)_ss.spef scripts/views_timing.tcl
	time env VIEW_TASK=sdc VIEW_DB=$(VIEW_DB) VIEW_LIBS="$(VIEW_LIBS_ss)" VIEW_SDC=$< \
	    VIEW_SPEF=$(VIEW_DIR)/$(TOP)_ss.spef VIEW_SDC_OUT=$@ \
	    $(VIEW_LAYPNR) scripts/views_timing.tcl > $(VIEW_LOGS)/sdc_$*.log 2>&1 || { tail -n 20 $(VIEW_LOGS)/sdc_$*.log; exit 1; }

# the port pair in each corner's model, instantiated alone, and in the routed database
$(VIEW_DIR)/ports_model_%.log: $(VIEW_DIR)/$(TOP)_%.lib $(VIEW_DIR)/$(TOP)_wrapper.v $(VIEW_SDC_COPIES) scripts/views_timing.tcl
	env VIEW_TASK=ports VIEW_LIBS="$(VIEW_LIBS_$*) $<" VIEW_NETLIST=$(VIEW_DIR)/$(TOP)_wrapper.v VIEW_TOP=$(TOP)_wrapper \
	    VIEW_SDC=$(VIEW_MODEL_SDC) VIEW_INPUT='$(VIEW_INPUT)' VIEW_OUTPUT='$(VIEW_OUTPUT)' \
	    $(VIEW_LAYPNR) scripts/views_timing.tcl > $@.tmp 2>&1 || { tail -n 20 $@.tmp; exit 1; }
	mv $@.tmp $@

$(VIEW_DIR)/ports_routed_%.log: $(VIEW_DIR)/$(TOP)_%.spef $(VIEW_SDC_COPIES) scripts/views_timing.tcl
	env VIEW_TASK=ports VIEW_DB=$(VIEW_DB) VIEW_LIBS="$(VIEW_LIBS_$*)" VIEW_SPEF=$< \
	    VIEW_SDC=$(VIEW_MODEL_SDC) VIEW_INPUT='$(VIEW_INPUT)' VIEW_OUTPUT='$(VIEW_OUTPUT)' \
	    $(VIEW_LAYPNR) scripts/views_timing.tcl > $@.tmp 2>&1 || { tail -n 20 $@.tmp; exit 1; }
	mv $@.tmp $@

# runs every time, so that a failed comparison is never taken as up to date
views-compare: $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/ports_model_$(corner).log $(VIEW_DIR)/ports_routed_$(corner).log)
	python3 scripts/views_compare.py --tolerance $(VIEW_TOLERANCE_PS) --out $(VIEW_DIR)/compare.txt \
	    $(foreach corner,$(VIEW_CORNERS),--corner $(corner) $(VIEW_DIR)/ports_model_$(corner).log $(VIEW_DIR)/ports_routed_$(corner).log)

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
