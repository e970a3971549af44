# aldhibah_rtr build
SHELL := /bin/bash
TOP := aldhibah_rtr
CONFIG := signoff/$(TOP).toml
BUILD := build
THREADS ?= 8

.PHONY: all ci check-design check-design-1ghz check-function placed-netlist-eqcheck signoff doc-picture doc-pins clean supply-check supply-check-broken

all: place

-include tools/synth.mk
-include tools/layout.mk
-include tools/checks.mk
-include tools/eco.mk
-include tools/b1.mk
-include tools/b2.mk
-include tools/views.mk
-include model/model.mk

# the 1 GHz speed grade: its own synthesis at 1.0 ns and its own layout in build/1ghz, on A0's outline.
# make 1ghz-TARGET runs TARGET (synth, place, cts, grt, route, final, layout-stage-report, measure, ...)
# with the grade's constraints, folders and flow settings (flow/grade_1ghz.mk)
CONFIG_1GHZ := signoff/$(TOP)_1ghz.toml
GRADE_1GHZ_DIR := $(BUILD)/1ghz
GRADE_1GHZ_RESULTS := $(abspath $(GRADE_1GHZ_DIR)/flow)/results/asap7/$(TOP)/base
GRADE_1GHZ_VARS := GRADE=1ghz CONFIG=$(CONFIG_1GHZ) \
    SYNTH_DIR=$(GRADE_1GHZ_DIR)/synth SYNTH_SDC=constraints/1ghz/func.sdc \
    LAYOUT_NETLIST=$(GRADE_1GHZ_DIR)/synth/$(TOP).v LAYOUT_SDC=constraints/1ghz/func.sdc \
    FLOW_WORK=$(abspath $(GRADE_1GHZ_DIR)/flow) CHECKS_DIR=$(GRADE_1GHZ_DIR)/checks \
    LAYOUT_CHECK_OPTIONS='--outline-of $(FLOORPLAN_DEF_OUT)' \
    PLACED_PICTURE=$(GRADE_1GHZ_DIR)/$(TOP)_1ghz_placed.png FINAL_PICTURE=$(GRADE_1GHZ_DIR)/$(TOP)_1ghz_final.png \
    DOC_PICTURE=doc/images/$(TOP)_1ghz.png

1ghz-%:
	$(MAKE) --no-print-directory $* $(GRADE_1GHZ_VARS)

# revision B1: a functional ECO on B0's routed database (the OPEN registers and INFO's revision byte, with spare
# cells). The released RTL, bench and model stay as they are, and B1's changes are one patch (eco/b1.patch)
# applied to copies in build/b1. make b1-eco builds B1 from B0's final database (make eco)
.PHONY: b1-sources b1-synth b1-eco b1-measure b1-picture b1-check-function b1-model-test b1-supply-check \
    b1-patch-mutants b1-patch-mutants-broken

# the copies are made again only when the patch or a released source is newer, so that a step beside a
# running sign-off of B1 leaves its files in place
B1_SOURCE_INPUTS := eco/b1.patch $(wildcard rtl/*.sv tb/*.sv tb/*.svh tb/models/* model/*.py model/murphi/*) \
    tests/cases/gen_vectors.py
b1-sources: $(B1_DIR)/sources.stamp

$(B1_DIR)/sources.stamp: $(B1_SOURCE_INPUTS)
	rm -rf $(B1_DIR)/rtl $(B1_DIR)/tb $(B1_DIR)/model $(B1_DIR)/tests $@
	mkdir -p $(B1_DIR)/tests/cases
	cp -r rtl tb model $(B1_DIR)/
	rm -rf $(B1_DIR)/model/__pycache__ $(B1_DIR)/model/.pytest_cache
	cp tests/cases/gen_vectors.py $(B1_DIR)/tests/cases/
	patch -p1 -s -d $(B1_DIR) --no-backup-if-mismatch < eco/b1.patch
	python3 $(B1_DIR)/tests/cases/gen_vectors.py
	touch $@

# B1's RTL synthesized afresh with A0's settings, for the sign-off's equivalence
b1-synth:
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(B1_SYNTH_DIR) RTL_FILES="$(B1_RTL_FILES)"

b1-eco: b1-sources b1-synth b1-patch
	$(MAKE) --no-print-directory b1-place
	$(MAKE) --no-print-directory b1-route
	$(MAKE) --no-print-directory b1-final

# function checks of B1's patched copies, and the patched model's tests
b1-check-function: b1-sources
	signoff run $(CONFIG_B1) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/b1-function

b1-model-test: b1-sources
	cd $(B1_DIR) && python3 -m pytest model -q -p no:cacheprovider

# every mutant of the patch's RTL lines is caught by the patched bench; with the released bench, whose
# only change is INFO's byte, the mutants of the OPEN read survive (24 minutes, not in CI)
b1-patch-mutants: b1-sources
	python3 scripts/patch_mutants.py eco/b1.patch --tree $(B1_DIR) --design $(B1_DESIGN) --signoff $(CONFIG_B1) \
	    --work $(B1_DIR)/mutants --jobs 8

b1-patch-mutants-broken: b1-sources
	rm -rf $(B1_DIR)/released-bench
	mkdir -p $(B1_DIR)/released-bench
	sed "s/INFO_ID = 8'hA0;/INFO_ID = 8'hB1;/" tb/aldhibah_rtr_tb_pkg.sv > $(B1_DIR)/released-bench/aldhibah_rtr_tb_pkg.sv
	grep -q "INFO_ID = 8'hB1;" $(B1_DIR)/released-bench/aldhibah_rtr_tb_pkg.sv
	cp tb/aldhibah_rtr_tb.sv $(B1_DIR)/released-bench/
	sed 's|"tests/cases/vectors_|"$(B1_DIR)/tests/cases/vectors_|' tb/aldhibah_rtr_tests.svh > $(B1_DIR)/released-bench/aldhibah_rtr_tests.svh
	! python3 scripts/patch_mutants.py eco/b1.patch --tree $(B1_DIR) --design $(B1_DESIGN) --signoff $(CONFIG_B1) \
	    --work $(B1_DIR)/mutants-broken --bench-dir $(B1_DIR)/released-bench --jobs 4 > $(B1_DIR)/patch_mutants_broken.log 2>&1
	grep -E '^patch mutants: [0-9]+ mutants of [0-9]+ lines: [0-9]+ caught, [1-9][0-9]* survived' $(B1_DIR)/patch_mutants_broken.log

# revision B2: a change in metal alone on B1's routed database (OPEN's receiver-full bit and INFO's
# revision byte) from B1's spare cells. B2's changes are one patch (eco/b2.patch), applied after B1's to
# copies in build/b2, whose vectors and generator stay there
.PHONY: b2-sources b2-synth b2-check-function b2-model-test b2-elaborate b2-patch-mutants
B2_DIR := $(BUILD)/b2
B2_DESIGN := designs/$(TOP)_b2.json
CONFIG_B2 := signoff/$(TOP)_b2.toml
B2_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(B2_DESIGN)"))["files"]))')
B2_SYNTH_DIR := $(B2_DIR)/synth
B2_SOURCE_INPUTS := eco/b2.patch $(B1_SOURCE_INPUTS)
b2-sources: $(B2_DIR)/sources.stamp

$(B2_DIR)/sources.stamp: $(B2_SOURCE_INPUTS)
	rm -rf $(B2_DIR)/rtl $(B2_DIR)/tb $(B2_DIR)/model $(B2_DIR)/tests $@
	mkdir -p $(B2_DIR)/tests/cases
	cp -r rtl tb model $(B2_DIR)/
	rm -rf $(B2_DIR)/model/__pycache__ $(B2_DIR)/model/.pytest_cache
	cp tests/cases/gen_vectors.py $(B2_DIR)/tests/cases/
	patch -p1 -s -d $(B2_DIR) --no-backup-if-mismatch < eco/b1.patch
	patch -p1 -s -d $(B2_DIR) --no-backup-if-mismatch < eco/b2.patch
	python3 $(B2_DIR)/tests/cases/gen_vectors.py
	touch $@

# B2's RTL synthesized afresh with A0's settings, for the sign-off's equivalence
b2-synth: b2-sources
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(B2_SYNTH_DIR) RTL_FILES="$(B2_RTL_FILES)"

b2-check-function: b2-sources
	signoff run $(CONFIG_B2) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/b2-function

b2-model-test: b2-sources
	cd $(B2_DIR) && python3 -m pytest model -q -p no:cacheprovider

b2-patch-mutants: b2-sources
	python3 scripts/patch_mutants.py eco/b2.patch --tree $(B2_DIR) --design $(B2_DESIGN) --signoff $(CONFIG_B2) \
	    --work $(B2_DIR)/mutants --jobs 8

# B2's RTL elaborated at 8 and 12 groups, where OPEN's upper registers are built, with the clock gate's
# model of the patch-line mutant check. Every lint warning fails but the three that the released RTL gives,
# waived by file and signal: blocking assignments in the SRAM model, and the unused scan input and upper
# write-data bits
B2_ELABORATE_DIR := $(B2_DIR)/elaborate
B2_ELABORATE_GROUPS := 8 12
b2-elaborate: b2-sources
	mkdir -p $(B2_ELABORATE_DIR)
	python3 -c 'import sys; sys.path.insert(0, "scripts"); import patch_mutants; \
	    print(patch_mutants.CELL_MODELS["ICGx1_ASAP7_75t_L"], end="")' > $(B2_ELABORATE_DIR)/ICGx1_ASAP7_75t_L.sv
	printf '%s\n' '`verilator_config' \
	    'lint_off -rule BLKSEQ -file "*/fakeregfile_64x64.sv"' \
	    'lint_off -rule UNUSEDSIGNAL -file "*/aldhibah_rtr.sv" -match "*scan_in*"' \
	    'lint_off -rule UNUSEDSIGNAL -file "*/rtr_csr.sv" -match "*csr_wdata*"' > $(B2_ELABORATE_DIR)/waivers.vlt
	for groups in $(B2_ELABORATE_GROUPS); do \
	    verilator --lint-only -Wall --top-module $(TOP) -GNUM_GROUPS=$$groups $(B2_ELABORATE_DIR)/waivers.vlt \
	        $(B2_ELABORATE_DIR)/ICGx1_ASAP7_75t_L.sv $(B2_DIR)/tb/models/fakeregfile_64x64.sv $(B2_RTL_FILES) \
	        > $(B2_ELABORATE_DIR)/groups_$$groups.log 2>&1 || { cat $(B2_ELABORATE_DIR)/groups_$$groups.log; \
	        echo "b2-elaborate: FAILED at $$groups groups"; exit 1; }; \
	    echo "b2-elaborate: $$groups groups, no error or warning"; \
	done

# B2 from B1's final database (make b1-eco): the spare cells mapped and connected, the changed nets routed,
# and the final views
.PHONY: b2-eco b2-measure b2-supply-check b2-picture
b2-eco: b2-sources b2-synth
	$(MAKE) --no-print-directory b2-map
	$(MAKE) --no-print-directory b2-route
	$(MAKE) --no-print-directory b2-final

# layout measures of B2, with B1's hold buffers named as in B0
b2-measure:
	$(MAKE) --no-print-directory measure FLOW_RESULTS=$(B2_RESULTS) FLOORPLAN_DEF_OUT=$(FLOORPLAN_DEF_OUT) \
	    CHECKS_DIR=$(B2_DIR)/checks MEASURE_OPTIONS='--hold-pattern "(^|[./])(eco_)?hold\d+$$$$"'

# B2 keeps B1's supply wiring
b2-supply-check:
	python3 scripts/compare_supply.py $(B1_RESULTS)/6_final.def $(B2_RESULTS)/6_final.def

# layout measures of B1, with the ECO's hold buffers named as in B0
b1-measure:
	$(MAKE) --no-print-directory measure FLOW_RESULTS=$(B1_RESULTS) FLOORPLAN_DEF_OUT=$(FLOORPLAN_DEF_OUT) \
	    CHECKS_DIR=$(B1_DIR)/checks MEASURE_OPTIONS='--hold-pattern "(^|[./])(eco_)?hold\d+$$$$"'

# B1 keeps B0's supply wiring, as B0 keeps A0's
b1-supply-check:
	python3 scripts/compare_supply.py $(ECO_RESULTS)/6_final.def $(B1_RESULTS)/6_final.def

# spare groups: B1's map and spread, and the test grid's bad cases (a dropped interior group, a missing
# cell; B0, where built, has none)
SPARE = python3 scripts/spare_cells.py $(1) --lef $(CHECK_LEFS)
.PHONY: b1-spare-cells spare-cells-cases

b1-spare-cells:
	$(call SPARE,$(B1_DIR)/eco/results/asap7/$(TOP)/$(B1_VARIANT)/6_final.def --map doc/spare_cells.rst)

spare-cells-cases:
	mkdir -p $(CHECKS_DIR)
	$(call SPARE,tests/cases/spare_grid.def) > $(CHECKS_DIR)/spare_grid.txt
	grep -x 'spare cells: PASS' $(CHECKS_DIR)/spare_grid.txt
	! $(call SPARE,tests/cases/spare_grid.def --drop-group 24) > $(CHECKS_DIR)/spare_dropped.txt
	grep -x 'FAIL largest distance .* um is above 15 um' $(CHECKS_DIR)/spare_dropped.txt
	test $$(grep -c '^FAIL' $(CHECKS_DIR)/spare_dropped.txt) -eq 1
	grep -v ' spare_31_aoi ' tests/cases/spare_grid.def > $(CHECKS_DIR)/spare_no_aoi.def
	! $(call SPARE,$(CHECKS_DIR)/spare_no_aoi.def) > $(CHECKS_DIR)/spare_no_aoi.txt
	grep -x 'FAIL group 31 is incomplete: no aoi' $(CHECKS_DIR)/spare_no_aoi.txt
	test $$(grep -c '^FAIL' $(CHECKS_DIR)/spare_no_aoi.txt) -eq 1
	$(if $(wildcard $(ECO_RESULTS)/6_final.def),! $(call SPARE,$(ECO_RESULTS)/6_final.def) > $(CHECKS_DIR)/spare_b0.txt)
	$(if $(wildcard $(ECO_RESULTS)/6_final.def),grep -x 'FAIL no spare group found' $(CHECKS_DIR)/spare_b0.txt)
	python3 tests/cases/gen_spare_grid.py --def tests/cases/spare_grid.def --out $(CHECKS_DIR)/spare_used.def \
	    --connect spare_12_inv0.Y --connect spare_12_nand1.A --connect spare_40_aoi.B2 --connect spare_07_flop.QN
	$(call SPARE,$(CHECKS_DIR)/spare_used.def --usage) > $(CHECKS_DIR)/spare_used.txt
	grep -x 'used cells         4: spare_07_flop spare_12_inv0 spare_12_nand1 spare_40_aoi' $(CHECKS_DIR)/spare_used.txt
	grep -E '^INVx1 +1 used, 119 unused, ' $(CHECKS_DIR)/spare_used.txt
	grep -E '^NAND2x1 +1 used, 119 unused, ' $(CHECKS_DIR)/spare_used.txt
	grep -E '^NOR2x1 +0 used, 120 unused, ' $(CHECKS_DIR)/spare_used.txt
	grep -E '^AOI22x1 +1 used, 59 unused, ' $(CHECKS_DIR)/spare_used.txt
	grep -E '^DFFHQNx1 +1 used, 59 unused, ' $(CHECKS_DIR)/spare_used.txt
	grep -x 'spare cells: PASS' $(CHECKS_DIR)/spare_used.txt
	python3 tests/cases/gen_spare_grid.py --def tests/cases/spare_grid.def --out $(CHECKS_DIR)/spare_no_inv.def \
	    --connect inv0.Y --connect inv1.Y
	! $(call SPARE,$(CHECKS_DIR)/spare_no_inv.def --usage) > $(CHECKS_DIR)/spare_no_inv.txt
	grep -x 'FAIL no unused INVx1 left' $(CHECKS_DIR)/spare_no_inv.txt
	test $$(grep -c '^FAIL' $(CHECKS_DIR)/spare_no_inv.txt) -eq 1
	! $(call SPARE,$(CHECKS_DIR)/spare_used.def --type-limit 14.6) > $(CHECKS_DIR)/spare_type_limit.txt
	grep -x 'FAIL largest distance to an unused INVx1 14.632 um is above 14.6 um' $(CHECKS_DIR)/spare_type_limit.txt
	@echo "spare-cells-cases: each bad case fails its own check"

# B2's map, with the used cells marked and what is left of each type
.PHONY: b2-spare-cells b2-mask-layers mask-layers-cases
b2-spare-cells:
	$(call SPARE,$(B2_DIR)/eco/results/asap7/$(TOP)/$(B2_VARIANT)/6_final.def --usage --map doc/spare_cells_b2.rst)

# B2 changes metal alone: B1's final GDS against B2's, with M1 to M6 and their vias allowed to differ.
# The GDS writer puts the DEF's die area, placement blockages and regions on layers that the layer
# properties leave unnamed (235/0, and the first free numbers 31/0 and 32/0), so they are named here
PYTHON_EXE ?= python3
MASK_LAYERS = FLOW_HOME=$(FLOW_HOME) $(PYTHON_EXE) scripts/mask_layers.py $(1) \
    --name 235/0=DIEAREA --name 31/0=PLACEMENT_BLK --name 32/0=REGIONS
B2_ALLOWED_LAYERS := M1 M2 M3 M4 M5 V0 V1 V2 V3 V4
b2-mask-layers:
	mkdir -p $(B2_DIR)/checks
	$(call MASK_LAYERS,$(B1_RESULTS)/6_final.gds $(B2_RESULTS)/6_final.gds --allow $(B2_ALLOWED_LAYERS)) \
	    > $(B2_DIR)/checks/mask_layers.txt; status=$$?; tail -n 1 $(B2_DIR)/checks/mask_layers.txt; exit $$status

# the comparison on small GDS pairs, written into the build folder at each run: a new wire and via on
# allowed layers pass, a change on a base layer, a moved instance or an unnamed layer fails, and an
# identical pair passes with nothing differing
MASK_CASES := $(CHECKS_DIR)/mask_cases
mask-layers-cases:
	mkdir -p $(MASK_CASES)
	$(PYTHON_EXE) tests/cases/gen_mask_cases.py --out $(MASK_CASES)
	$(call MASK_LAYERS,$(MASK_CASES)/reference.gds $(MASK_CASES)/identical.gds) > $(MASK_CASES)/identical.txt
	grep -x 'layers that differ none' $(MASK_CASES)/identical.txt
	grep -x 'cells              0 differ, 0 more on allowed layers only' $(MASK_CASES)/identical.txt
	grep -x 'instances          0 differ, 0 more on allowed layers only' $(MASK_CASES)/identical.txt
	grep -x 'mask layers: PASS' $(MASK_CASES)/identical.txt
	$(call MASK_LAYERS,$(MASK_CASES)/reference.gds $(MASK_CASES)/metal.gds --allow $(B2_ALLOWED_LAYERS)) \
	    > $(MASK_CASES)/metal.txt
	grep -x 'layer M2 drawing (20/0) differs by 0.0107 um2, allowed' $(MASK_CASES)/metal.txt
	grep -x 'layers that differ M1 drawing, V1 drawing, M2 drawing' $(MASK_CASES)/metal.txt
	grep -x 'instances          0 differ, 1 more on allowed layers only' $(MASK_CASES)/metal.txt
	grep -x 'mask layers: PASS' $(MASK_CASES)/metal.txt
	! $(call MASK_LAYERS,$(MASK_CASES)/reference.gds $(MASK_CASES)/base.gds --allow $(B2_ALLOWED_LAYERS)) \
	    > $(MASK_CASES)/base.txt
	grep -x 'FAIL layer Active drawing (11/0) differs by 0.0117 um2' $(MASK_CASES)/base.txt
	grep -x 'FAIL cell case_cell differs (Active drawing)' $(MASK_CASES)/base.txt
	grep -x 'mask layers: FAIL' $(MASK_CASES)/base.txt
	! $(call MASK_LAYERS,$(MASK_CASES)/reference.gds $(MASK_CASES)/moved.gds --allow $(B2_ALLOWED_LAYERS)) \
	    > $(MASK_CASES)/moved.txt
	grep -x 'FAIL instance case_cell r0 at (0.5400, 0.0000) moved to r0 at (0.5940, 0.0000)' $(MASK_CASES)/moved.txt
	grep -x 'mask layers: FAIL' $(MASK_CASES)/moved.txt
	! FLOW_HOME=$(FLOW_HOME) $(PYTHON_EXE) scripts/mask_layers.py $(MASK_CASES)/reference.gds $(MASK_CASES)/unnamed.gds \
	    > $(MASK_CASES)/unnamed.txt
	grep -x 'FAIL layer 31/0 of $(MASK_CASES)/unnamed.gds is not in the layer map' $(MASK_CASES)/unnamed.txt
	grep -x 'mask layers: FAIL' $(MASK_CASES)/unnamed.txt
	@echo "mask-layers-cases: each case behaves as expected"

# the routed layout with the spare cells that B2 uses (red), flight lines of the change (yellow) and the
# groups that it leaves whole (cyan)
B2_PICTURE := $(B2_DIR)/$(TOP)_b2_final.png
b2-picture:
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(B2_RESULTS)/6_final.def PICTURE_PNG=$(abspath $(B2_DIR)/layout.png) \
	    PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_USED_MARKS=$(B2_DIR)/used_marks.txt \
	    PICTURE_LINE_MARKS=$(B2_DIR)/line_marks.txt PICTURE_SPARE_MARKS=$(B2_DIR)/spare_marks.txt \
	    openroad -exit -no_init -threads 4 eco/b2_picture.tcl > $(B2_LOGS)/6_picture.log 2>&1 \
	    || { tail -n 20 $(B2_LOGS)/6_picture.log; exit 1; }
	test -s $(B2_DIR)/used_marks.txt && test -s $(B2_DIR)/line_marks.txt && test -s $(B2_DIR)/spare_marks.txt
	convert $(B2_DIR)/layout.png -fill none -strokewidth 2 -stroke yellow -draw "$$(cat $(B2_DIR)/line_marks.txt)" \
	    -strokewidth 3 -stroke red -draw "$$(cat $(B2_DIR)/used_marks.txt)" \
	    -stroke cyan -draw "$$(cat $(B2_DIR)/spare_marks.txt)" $(B2_PICTURE)
	convert $(B2_PICTURE) -resize 640x -colors 96 PNG8:doc/images/$(TOP)_b2.png
	@echo "picture: $(B2_PICTURE)"

# the routed layout with the patch (red) and the spare groups (cyan) marked
B1_PICTURE := $(B1_DIR)/$(TOP)_b1_final.png
b1-picture:
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(B1_RESULTS)/6_final.def PICTURE_PNG=$(abspath $(B1_DIR)/layout.png) \
	    PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_PATCH_MARKS=$(B1_DIR)/patch_marks.txt \
	    PICTURE_SPARE_MARKS=$(B1_DIR)/spare_marks.txt \
	    openroad -exit -no_init -threads 4 eco/b1_picture.tcl > $(B1_LOGS)/6_picture.log 2>&1 \
	    || { tail -n 20 $(B1_LOGS)/6_picture.log; exit 1; }
	test -s $(B1_DIR)/patch_marks.txt && test -s $(B1_DIR)/spare_marks.txt
	convert $(B1_DIR)/layout.png -fill none -strokewidth 3 -stroke red -draw "$$(cat $(B1_DIR)/patch_marks.txt)" \
	    -stroke cyan -draw "$$(cat $(B1_DIR)/spare_marks.txt)" $(B1_PICTURE)
	convert $(B1_PICTURE) -resize 640x -colors 96 PNG8:doc/images/$(TOP)_b1.png
	@echo "picture: $(B1_PICTURE)"

# the deep-buffer derivative: 128 entries at each input, a receiver space and limits for each output. Its
# changes are one patch (eco/deep.patch), applied after B1's and B2's to copies in build/deep, where its
# vectors, its SRAM's model and its own layout live
.PHONY: deep-sources deep-synth deep-check-function deep-model-test deep-elaborate deep-patch-mutants
DEEP_DIR := $(BUILD)/deep
DEEP_DESIGN := designs/$(TOP)_deep.json
CONFIG_DEEP := signoff/$(TOP)_deep.toml
DEEP_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DEEP_DESIGN)"))["files"]))')
DEEP_SYNTH_DIR := $(DEEP_DIR)/synth
DEEP_SRAM := fakeregfile_128x64
DEEP_SOURCE_INPUTS := eco/deep.patch $(B2_SOURCE_INPUTS)
deep-sources: $(DEEP_DIR)/sources.stamp

$(DEEP_DIR)/sources.stamp: $(DEEP_SOURCE_INPUTS)
	rm -rf $(DEEP_DIR)/rtl $(DEEP_DIR)/tb $(DEEP_DIR)/model $(DEEP_DIR)/tests $@
	mkdir -p $(DEEP_DIR)/tests/cases
	cp -r rtl tb model $(DEEP_DIR)/
	rm -rf $(DEEP_DIR)/model/__pycache__ $(DEEP_DIR)/model/.pytest_cache
	cp tests/cases/gen_vectors.py $(DEEP_DIR)/tests/cases/
	patch -p1 -s -d $(DEEP_DIR) --no-backup-if-mismatch < eco/b1.patch
	patch -p1 -s -d $(DEEP_DIR) --no-backup-if-mismatch < eco/b2.patch
	patch -p1 -s -d $(DEEP_DIR) --no-backup-if-mismatch < eco/deep.patch
	python3 $(DEEP_DIR)/tests/cases/gen_vectors.py
	touch $@

# synthesized with A0's settings for 850 MHz, with the larger SRAM's view and the derivative's own
# constraints, whose SRAM derate names that SRAM
deep-synth: deep-sources
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(DEEP_SYNTH_DIR) RTL_FILES="$(DEEP_RTL_FILES)" \
	    SYNTH_MACRO_LIB=$(ASAP7_LIB)/$(DEEP_SRAM).lib SYNTH_SDC=constraints/deep/func.sdc

# the same RTL with its units kept whole, for the counts by unit (build/deep/synth-units)
.PHONY: deep-synth-units
deep-synth-units: deep-sources
	$(MAKE) --no-print-directory synth-units SYNTH_DIR=$(DEEP_SYNTH_DIR) RTL_FILES="$(DEEP_RTL_FILES)" \
	    SYNTH_MACRO_LIB=$(ASAP7_LIB)/$(DEEP_SRAM).lib SYNTH_SDC=constraints/deep/func.sdc

deep-check-function: deep-sources
	signoff run $(CONFIG_DEEP) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/deep-function

deep-model-test: deep-sources
	cd $(DEEP_DIR) && python3 -m pytest model -q -p no:cacheprovider

# the patch's RTL lines give 449 mutants, so they run 12 at a time; the one that no run can catch is listed
# with its reason in eco/deep_unobservable.txt
DEEP_MUTANT_JOBS ?= 12
deep-patch-mutants: deep-sources
	python3 scripts/patch_mutants.py eco/deep.patch --tree $(DEEP_DIR) --design $(DEEP_DESIGN) --signoff $(CONFIG_DEEP) \
	    --work $(DEEP_DIR)/mutants --jobs $(DEEP_MUTANT_JOBS) --unobservable eco/deep_unobservable.txt

# the list of unobservable mutants must name mutants of the patch: one entry moved to a line without
# mutants must fail
.PHONY: deep-unobservable-broken
deep-unobservable-broken: deep-sources
	mkdir -p $(DEEP_DIR)/checks
	sed 's/^rtl\/rtr_alloc.sv:203\t/rtl\/rtr_alloc.sv:202\t/' eco/deep_unobservable.txt > $(DEEP_DIR)/checks/unobservable_moved.txt
	! python3 scripts/patch_mutants.py eco/deep.patch --tree $(DEEP_DIR) --design $(DEEP_DESIGN) --work $(DEEP_DIR)/mutants-list \
	    --list --unobservable $(DEEP_DIR)/checks/unobservable_moved.txt > $(DEEP_DIR)/checks/unobservable_moved.log
	grep -x "patch mutants: FAIL: .*unobservable_moved.txt: rtl/rtr_alloc.sv:202 bit 0 of 1'b0 inverted is not a mutant of this diff" \
	    $(DEEP_DIR)/checks/unobservable_moved.log

# the derivative's RTL elaborated at its 128 entries, with the clock gate's model of the patch-line mutant check;
# every lint warning fails but the two that the released RTL gives, waived by file and signal: blocking
# assignments in the SRAM model and the unused scan input
DEEP_ELABORATE_DIR := $(DEEP_DIR)/elaborate
deep-elaborate: deep-sources
	mkdir -p $(DEEP_ELABORATE_DIR)
	python3 -c 'import sys; sys.path.insert(0, "scripts"); import patch_mutants; \
	    print(patch_mutants.CELL_MODELS["ICGx1_ASAP7_75t_L"], end="")' > $(DEEP_ELABORATE_DIR)/ICGx1_ASAP7_75t_L.sv
	printf '%s\n' '`verilator_config' \
	    'lint_off -rule BLKSEQ -file "*/$(DEEP_SRAM).sv"' \
	    'lint_off -rule UNUSEDSIGNAL -file "*/aldhibah_rtr.sv" -match "*scan_in*"' > $(DEEP_ELABORATE_DIR)/waivers.vlt
	verilator --lint-only -Wall --top-module $(TOP) $(DEEP_ELABORATE_DIR)/waivers.vlt \
	    $(DEEP_ELABORATE_DIR)/ICGx1_ASAP7_75t_L.sv $(DEEP_DIR)/tb/models/$(DEEP_SRAM).sv $(DEEP_RTL_FILES) \
	    > $(DEEP_ELABORATE_DIR)/lint.log 2>&1 || { cat $(DEEP_ELABORATE_DIR)/lint.log; \
	    echo "deep-elaborate: FAILED"; exit 1; }
	@echo "deep-elaborate: 128 entries, no error or warning"

# the deep-buffer derivative's layout, from its own netlist (build/deep/synth) in build/deep/flow. make deep-TARGET
# runs TARGET with the derivative's constraints, SRAM, folders and flow settings (flow/grade_deep.mk, which
# gives its outline)
DEEP_RESULTS := $(abspath $(DEEP_DIR)/flow)/results/asap7/$(TOP)/base
DEEP_LEFS = $(subst /$(LAYOUT_SRAM).lef,/$(DEEP_SRAM).lef,$(CHECK_LEFS))
# the die's area within 1% of the 39,470.9 um2 that the first synthesis gave
DEEP_DIE_WINDOW := 39100 39850
# the logic's power at the floorplan: A0's 20.6 mW with its 3.9 mW clock network replaced by the 6.8 mW of
# 1.75 times the flip-flops, and its 2.4 mW of leakage scaled by the cell area (1.71 times A0's)
DEEP_LOGIC_MW := 25.2
# the spine's width (um) and density (%), which flow/grade_deep.mk sets for the flow
DEEP_SPINE := 12 50
DEEP_VARS = GRADE=deep CONFIG=$(CONFIG_DEEP) LAYOUT_SDC=constraints/deep/func.sdc \
    SYNTH_DIR=$(DEEP_SYNTH_DIR) RTL_FILES="$(DEEP_RTL_FILES)" SYNTH_MACRO_LIB=$(ASAP7_LIB)/$(DEEP_SRAM).lib \
    SYNTH_SDC=constraints/deep/func.sdc \
    LAYOUT_NETLIST=$(DEEP_SYNTH_DIR)/$(TOP).v FLOW_WORK=$(abspath $(DEEP_DIR)/flow) CHECKS_DIR=$(DEEP_DIR)/checks \
    LAYOUT_SRAM=$(DEEP_SRAM) SIM_SRAM_MODEL=$(DEEP_DIR)/tb/models/$(DEEP_SRAM).sv \
    LAYOUT_CHECK_OPTIONS='--die-window $(DEEP_DIE_WINDOW) --sram $(DEEP_SRAM) --rtl $(DEEP_DIR)/rtl --spine $(DEEP_SPINE)' \
    SPINE_BLOCKAGE='$(DEEP_SPINE)' \
    DROP_LOGIC_MW=$(DEEP_LOGIC_MW) \
    PLACED_PICTURE=$(DEEP_DIR)/$(TOP)_deep_placed.png FINAL_PICTURE=$(DEEP_DIR)/$(TOP)_deep_final.png \
    DOC_PICTURE=doc/images/$(TOP)_deep.png SCAN_CHAINS=$(DEEP_RESULTS)/scan_chains_cts.txt

deep-%:
	$(MAKE) --no-print-directory $* $(DEEP_VARS)

# rtl freeze: the patched RTL's files and their hashes, written by deep-rtl-freeze-list once when the freeze is
# declared and again only for a change with a reason (doc/plan.rst, RTL freeze)
DEEP_FREEZE_LIST := eco/deep_rtl.sha256
.PHONY: deep-rtl-freeze deep-rtl-freeze-list deep-rtl-freeze-broken
deep-rtl-freeze-list: deep-sources
	{ echo '# generated by make deep-rtl-freeze-list: patched RTL of the deep-buffer derivative at its freeze'; \
	  cd $(DEEP_DIR) && sha256sum $(patsubst $(DEEP_DIR)/%,%,$(DEEP_RTL_FILES)); } > $(DEEP_FREEZE_LIST)

deep-rtl-freeze: deep-sources
	python3 scripts/check_freeze.py --list $(DEEP_FREEZE_LIST) --root $(DEEP_DIR) $(DEEP_RTL_FILES)

# the freeze check must fail on a copy of the patched RTL with one line added
deep-rtl-freeze-broken: deep-sources
	rm -rf $(DEEP_DIR)/checks/freeze_broken && mkdir -p $(DEEP_DIR)/checks/freeze_broken
	cp -r $(DEEP_DIR)/rtl $(DEEP_DIR)/checks/freeze_broken/
	echo '// added' >> $(DEEP_DIR)/checks/freeze_broken/rtl/rtr_alloc.sv
	! python3 scripts/check_freeze.py --list $(DEEP_FREEZE_LIST) --root $(DEEP_DIR)/checks/freeze_broken \
	    $(subst $(DEEP_DIR)/,$(DEEP_DIR)/checks/freeze_broken/,$(DEEP_RTL_FILES)) > $(DEEP_DIR)/checks/freeze_broken.txt
	grep -x 'FAIL rtl/rtr_alloc.sv: changed since the freeze' $(DEEP_DIR)/checks/freeze_broken.txt

# the floorplan check must fail on A0's floorplan, whose die lies outside the derivative's window
.PHONY: deep-layout-check-broken deep-spare-cells deep-registrations
deep-layout-check-broken:
	mkdir -p $(DEEP_DIR)/checks
	! python3 scripts/check_floorplan.py --floorplan $(FLOORPLAN_DEF_OUT) --config flow/config.mk \
	    --die-window $(DEEP_DIE_WINDOW) --lef $(CHECK_LEFS) > $(DEEP_DIR)/checks/floorplan_broken.txt
	grep -E '^FAIL die 192.240 x 129.060 um = 24810.5 um2, outside $(word 1,$(DEEP_DIE_WINDOW)).0 to $(word 2,$(DEEP_DIE_WINDOW)).0 um2' \
	    $(DEEP_DIR)/checks/floorplan_broken.txt

# spare groups of the placement (global placement, before legalization) and of the routed layout, with the
# map of the routed one (doc/spare_cells_deep.rst)
deep-spare-cells:
	python3 scripts/spare_cells.py $(DEEP_RESULTS)/3_3_place_gp.def --lef $(DEEP_LEFS)
	$(if $(wildcard $(DEEP_RESULTS)/6_final.def),python3 scripts/spare_cells.py $(DEEP_DIR)/flow/results/asap7/$(TOP)/base/6_final.def --lef $(DEEP_LEFS) \
	    --map doc/spare_cells_deep.rst)

# the sign-off configurations, one for each registration of the bump grid, with the feed points under the
# pads read off the routed DEF. The level above steps the tile by 249.92 x 175.04 um (3,905 M7 and 3,124 M9
# tracks across, 2,188 M8 tracks up): across, 50 um less 0.08 um a column, so the grid keeps its x offset;
# up, 25.04 um more a row, so alternate rows see it at 0 and 25 um
DEEP_REGISTRATIONS := 0_0 0_25
deep-registrations:
	mkdir -p $(DEEP_DIR)/checks
	for r in $(DEEP_REGISTRATIONS); do \
	    $(MAKE) --no-print-directory deep-power-sources REGISTRATION="$${r/_/ }" > $(DEEP_DIR)/checks/sources_$$r.txt || exit 1; \
	done
	python3 scripts/write_registrations.py --design $(TOP)_deep --folder signoff/deep --target deep-registrations \
	    $(foreach r,$(DEEP_REGISTRATIONS),$(DEEP_DIR)/checks/sources_$(r).txt)

# the compact derivative: A0's netlist (build/synth) laid out again on a smaller outline in build/compact.
# make compact-TARGET runs TARGET with the derivative's constraints, folders and flow settings
# (flow/grade_compact.mk, which alone gives its outline)
CONFIG_COMPACT := signoff/$(TOP)_compact.toml
COMPACT_DIR := $(BUILD)/compact
COMPACT_RESULTS := $(abspath $(COMPACT_DIR)/flow)/results/asap7/$(TOP)/base
COMPACT_VARS := GRADE=compact CONFIG=$(CONFIG_COMPACT) LAYOUT_SDC=constraints/compact/func.sdc \
    FLOW_WORK=$(abspath $(COMPACT_DIR)/flow) CHECKS_DIR=$(COMPACT_DIR)/checks \
    LAYOUT_CHECK_OPTIONS='--limits signoff/$(TOP)_compact.limits.toml --spine 24 70' SPINE_BLOCKAGE='24 70' \
    PLACED_PICTURE=$(COMPACT_DIR)/$(TOP)_compact_placed.png FINAL_PICTURE=$(COMPACT_DIR)/$(TOP)_compact_final.png \
    DOC_PICTURE=doc/images/$(TOP)_compact.png SCAN_CHAINS=$(COMPACT_RESULTS)/scan_chains_cts.txt

compact-%:
	$(MAKE) --no-print-directory $* $(COMPACT_VARS)

# the compact's four sign-off configurations, one for each registration of the bump grid, with the feed
# points under the pads read off its routed DEF (scripts/write_registrations.py)
COMPACT_REGISTRATIONS := 0_0 25_0 0_25 25_25
.PHONY: compact-registrations
compact-registrations:
	mkdir -p $(COMPACT_DIR)/checks
	for r in $(COMPACT_REGISTRATIONS); do \
	    $(MAKE) --no-print-directory compact-power-sources REGISTRATION="$${r/_/ }" > $(COMPACT_DIR)/checks/sources_$$r.txt || exit 1; \
	done
	python3 scripts/write_registrations.py $(foreach r,$(COMPACT_REGISTRATIONS),$(COMPACT_DIR)/checks/sources_$(r).txt)

# utilization of the core and of the free side rows (the core less the spine, the SRAMs with their halos
# and the pin-edge strips) after global placement and at the end, and the vertical routing demand across
# the core in 4 um strips; for the run records, e.g. make compact-side-rows
SPINE_BLOCKAGE ?= 24 50
.PHONY: side-rows routing-demand congestion-map
side-rows:
	python3 scripts/side_rows.py --regions $(PLACED_DEF) $(PLACED_DEF) $(FINAL_DEF) --lef $(CHECK_LEFS)

routing-demand:
	python3 scripts/routing_demand.py $(FINAL_DEF) --lef $(CHECK_LEFS) --spine $(SPINE_BLOCKAGE)

# the congested cells of the global route after placement, as a map in 6 um tiles
congestion-map:
	python3 scripts/congestion_map.py $(FLOW_REPORTS)/3_congestion.rpt --def $(FLOORPLAN_DEF_OUT) --tile 6

# the compact's floorplan check must fail on A0's floorplan, whose die lies outside the compact's window
.PHONY: compact-layout-check-broken
compact-layout-check-broken:
	mkdir -p $(COMPACT_DIR)/checks
	! python3 scripts/check_floorplan.py --floorplan $(FLOORPLAN_DEF_OUT) --config flow/config.mk \
	    --limits signoff/$(TOP)_compact.limits.toml --lef $(CHECK_LEFS) > $(COMPACT_DIR)/checks/floorplan_broken.txt
	grep -E '^FAIL die 192.240 x 129.060 um = 24810.5 um2, outside 19450.0 to 19850.0 um2' \
	    $(COMPACT_DIR)/checks/floorplan_broken.txt

# the grade keeps A0's die, rows, pins, SRAM placement, blockages and supply wiring
.PHONY: outline-check-1ghz outline-check-broken sdc sdc-check
outline-check-1ghz:
	python3 scripts/compare_outline.py $(FLOW_RESULTS)/6_final.def $(GRADE_1GHZ_RESULTS)/6_final.def

# the comparison must fail on a copy of the grade's DEF with cell_in_data[0] moved up by 144 nm
outline-check-broken:
	mkdir -p $(GRADE_1GHZ_DIR)/checks
	sed '0,/+ FIXED ( 35 128080 ) N ;/s//+ FIXED ( 35 128224 ) N ;/' $(GRADE_1GHZ_RESULTS)/6_final.def > $(GRADE_1GHZ_DIR)/checks/outline_broken.def
	! python3 scripts/compare_outline.py $(FLOW_RESULTS)/6_final.def $(GRADE_1GHZ_DIR)/checks/outline_broken.def > $(GRADE_1GHZ_DIR)/checks/outline_broken.txt
	grep -x 'FAIL pins: 0 missing, 0 extra, 1 differ' $(GRADE_1GHZ_DIR)/checks/outline_broken.txt

# each SRAM's supply current in a sign-off run's drop analysis, against the straps' sizing, for the run
# records; SIGNOFF_OUT names the run's output folder (build/signoff/full for A0, build/signoff/1ghz for the grade)
SIGNOFF_OUT ?= $(BUILD)/signoff/full
.PHONY: sram-straps sram-straps-broken
sram-straps:
	python3 scripts/sram_straps.py --def $(FLOW_RESULTS)/6_final.def --ir $(SIGNOFF_OUT)/ir

# the comparison must fail when the sizing is set below the current that A0's SRAMs draw
sram-straps-broken:
	! python3 scripts/sram_straps.py --def $(FLOW_RESULTS)/6_final.def --ir $(SIGNOFF_OUT)/ir --sram-limit-ma 5 \
	    > $(CHECKS_DIR)/sram_straps_broken.txt
	grep -x 'sram straps: FAIL' $(CHECKS_DIR)/sram_straps_broken.txt

# each configuration's SDCs from constraints/templates/ and the periods and margins in constraints/grades.toml
sdc:
	python3 scripts/make_sdc.py

sdc-check:
	python3 scripts/make_sdc.py --check

# function checks of the sign-off command on the RTL and bench
check-design:
	signoff run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/design

# the bench at the grade's 1.0 ns clock
check-design-1ghz:
	signoff run $(CONFIG_1GHZ) --only lock,design,bench --out $(BUILD)/signoff/design-1ghz

clean:
	rm -rf $(BUILD)/*

# scan flush through every chain and the four-state check after reset on B0's, B1's and B2's own final
# netlists, each with its failing case on the same netlist. The chain order is traced in the revision's
# netlist and must be A0's, which its ECO keeps; B1 and B2 are also checked after reset on their own
# synthesized netlists (B0's is A0's)
REVISION_CHECKS := scan-flush scan-flush-broken scan-trace-broken xcheck xcheck-broken
REVISION_CHECK_VARS = CHECK_NETLIST=$(1)/6_final.v CHECKS_DIR=$(2) SCAN_CHAINS=$(2)/scan_chains_traced.txt \
    XCHECK_NETLISTS="$(3) $(1)/6_final.v" XCHECK_FAULT_NETLIST=$(1)/6_final.v
.PHONY: b0-checks b1-checks b2-checks
b0-checks:
	$(MAKE) --no-print-directory $(REVISION_CHECKS) $(call REVISION_CHECK_VARS,$(ECO_RESULTS),$(ECO_WORK)/checks,)

b1-checks:
	$(MAKE) --no-print-directory $(REVISION_CHECKS) \
	    $(call REVISION_CHECK_VARS,$(B1_RESULTS),$(B1_DIR)/checks,$(B1_SYNTH_DIR)/$(TOP).v)

b2-checks:
	$(MAKE) --no-print-directory $(REVISION_CHECKS) \
	    $(call REVISION_CHECK_VARS,$(B2_RESULTS),$(B2_DIR)/checks,$(B2_SYNTH_DIR)/$(TOP).v)

# release: A0, B0, B1 and B2 (the ECOs included), the 1 GHz grade and the compact derivative rebuilt to GDS,
# the six whole sign-offs, the compact's drop at its other three bump registrations and the project's own
# checks; every step runs, and the summary line counts them. SIGNOFF_FLAGS=--release for a release run. A
# whole run spends most of its time in two single-threaded constraint audits, so the runs go side by side at
# 4 threads each, with the own checks beside them
CONFIG_B0 := signoff/$(TOP)_b0.toml
SIGNOFF_FLAGS ?=
SIGNOFF_THREADS ?= 4
SIGNOFF_RUNS := signoff-a0 signoff-1ghz signoff-b0 signoff-compact signoff-b1 signoff-b2 signoff-compact-x25y0 \
    signoff-compact-x0y25 signoff-compact-x25y25
# when each run begins: not before its minute after the start, and only while fewer runs than its cap are
# still running. Release 1.1 measured the memory: three whole runs started together peaked above the
# machine's 47 GB in their timing checks and B0's was killed, while a third started 45 minutes after the
# other two, once they had left their timing checks, fitted. A whole run of the compact derivative took
# 11.5 GB in its constraint audits and more in its timing checks (run record 11), so the fourth whole run
# waits until fewer than three are running. In release 1.3's run A0 and the grade ended after 37 and 39
# minutes, and B0, the compact and B1 then started within two minutes of each other; the three left 7.1 GB
# free and B1's was killed. B1 therefore waits until at most one other run is left, and B2, whose run is
# B1's in size, waits likewise. Runs start in the order listed, so that the drop runs, which time nothing
# and keep to three runs at once, never take B1's or B2's place, and a run takes its place under a lock,
# so that two runs waiting for one place never both take it
SIGNOFF_START_MIN := 0 0 45 46 47 48 100 100 100
SIGNOFF_CAP := 9 9 9 3 2 2 3 3 3
SIGNOFF_STEPS := sdc-check layout-check checks eco-measure b0-checks supply-check supply-check-broken \
    1ghz-layout-check 1ghz-checks outline-check-1ghz outline-check-broken compact-layout-check compact-checks \
    b1-measure b1-checks b1-supply-check b1-spare-cells spare-cells-cases b1-model-test b1-patch-mutants \
    b2-measure b2-checks b2-supply-check b2-spare-cells b2-mask-layers mask-layers-cases b2-model-test b2-elaborate \
    b2-patch-mutants \
    views-a0 views-b0 views-b1 views-b2 views-1ghz views-compact views-compare-broken \
    m7-check-a0 m7-check-b0 m7-check-b1 m7-check-b2 m7-check-1ghz m7-check-compact m7-check-broken \
    port-timing-a0 port-timing-b0 port-timing-b1 port-timing-b2 port-timing-1ghz port-timing-compact \
    doc-port-timing-broken

# the drop runs come from a pattern rule, which make skips for a phony target, so only the whole runs are
# phony here
.PHONY: signoff-a0 signoff-b0 signoff-b1 signoff-b2 signoff-1ghz signoff-compact

signoff-a0:
	signoff run $(CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/full

signoff-b0:
	signoff run $(CONFIG_B0) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/b0

signoff-b1:
	signoff run $(CONFIG_B1) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/b1

signoff-b2:
	signoff run $(CONFIG_B2) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/b2

signoff-1ghz:
	signoff run $(CONFIG_1GHZ) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/1ghz

signoff-compact:
	signoff run $(CONFIG_COMPACT) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/compact

# the compact's drop at the other three registrations of the bump grid, each with its own output folder
signoff-compact-%:
	signoff run signoff/compact/registration_$*.toml --only ir -j 2 --out $(BUILD)/signoff/compact-ir-$*

# the deep-buffer derivative's whole sign-off at A0's registration and its drop at the other, each with its
# own output folder; not yet part of the release
.PHONY: signoff-deep
signoff-deep:
	signoff run $(CONFIG_DEEP) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/deep

signoff-deep-%:
	signoff run signoff/deep/registration_$*.toml --only ir -j 2 --out $(BUILD)/signoff/deep-ir-$*

signoff: final
	$(MAKE) --no-print-directory eco
	$(MAKE) --no-print-directory 1ghz-final
	$(MAKE) --no-print-directory compact-final
	$(MAKE) --no-print-directory b1-eco
	$(MAKE) --no-print-directory b2-eco
	mkdir -p $(BUILD)/signoff
	rm -rf $(BUILD)/signoff/*.running $(BUILD)/signoff/*.started $(BUILD)/signoff/*.rc $(BUILD)/signoff/schedule.lock
	@set -- $(SIGNOFF_START_MIN); caps=($(SIGNOFF_CAP)); index=0; previous=""; for run in $(SIGNOFF_RUNS); do \
	    cap=$${caps[$$index]}; \
	    ( sleep $$(($$1 * 60)); \
	      [ -z "$$previous" ] || until [ -e $(BUILD)/signoff/$$previous.started ]; do sleep 10; done; \
	      until mkdir $(BUILD)/signoff/schedule.lock 2>/dev/null; do sleep 1; done; \
	      while [ $$(ls $(BUILD)/signoff/*.running 2>/dev/null | wc -l) -ge $$cap ]; do \
	          rmdir $(BUILD)/signoff/schedule.lock; sleep 30; \
	          until mkdir $(BUILD)/signoff/schedule.lock 2>/dev/null; do sleep 1; done; \
	      done; \
	      echo "$$run starts at $$(date +%T)" > $(BUILD)/signoff/$$run.running; \
	      touch $(BUILD)/signoff/$$run.started; \
	      rmdir $(BUILD)/signoff/schedule.lock; \
	      $(MAKE) --no-print-directory $$run > $(BUILD)/signoff/$$run.log 2>&1; \
	      echo $$? > $(BUILD)/signoff/$$run.rc; \
	      cat $(BUILD)/signoff/$$run.running >> $(BUILD)/signoff/schedule.log; \
	      echo "$$run ends at $$(date +%T)" >> $(BUILD)/signoff/schedule.log; \
	      rm -f $(BUILD)/signoff/$$run.running ) & \
	    shift; index=$$((index + 1)); previous=$$run; \
	done; \
	passed=0; failed=0; missed=""; \
	for step in $(SIGNOFF_STEPS); do \
	    echo "== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); missed="$$missed $$step"; fi; \
	done; \
	wait; \
	for run in $(SIGNOFF_RUNS); do \
	    echo "== $$run"; tail -n 1 $(BUILD)/signoff/$$run.log; \
	    if [ "$$(cat $(BUILD)/signoff/$$run.rc 2>/dev/null)" = 0 ] \
	        && tail -n 1 $(BUILD)/signoff/$$run.log | grep -Eq '^SIGNOFF (PASS|PARTIAL) '; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); missed="$$missed $$run"; fi; \
	done; \
	[ -z "$$missed" ] || echo "failed steps:$$missed"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# the integration notes' pin table, from the routed DEF
doc-pins: $(FINAL_DEF)
	python3 scripts/pin_table.py $< --title "Signal pins of A0 and B0 (positions from the die's south-west corner)" > doc/pins.rst

# the deep-buffer derivative's pin table, from its routed DEF
.PHONY: doc-pins-deep
doc-pins-deep:
	python3 scripts/pin_table.py $(DEEP_RESULTS)/6_final.def \
	    --title "Signal pins of the deep-buffer derivative (positions from the die's south-west corner)" > doc/pins_deep.rst

# the compact derivative's pin table, from its routed DEF
.PHONY: doc-pins-compact
doc-pins-compact:
	python3 scripts/pin_table.py $(COMPACT_RESULTS)/6_final.def \
	    --title "Signal pins of the compact derivative (positions from the die's south-west corner)" > doc/pins_compact.rst

# the README's picture: the final layout picture scaled down
DOC_PICTURE ?= doc/images/$(TOP)_a0.png
doc-picture: $(FINAL_PICTURE)
	convert $< -resize 640x -colors 96 PNG8:$(DOC_PICTURE)

# function checks with coverage and mutants, as CI runs them
check-function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/function

# the placed netlist proved equal to the RTL
placed-netlist-eqcheck: $(PLACED_NETLIST)
	$(MAKE) --no-print-directory eqcheck EQ_NETLIST=$(PLACED_NETLIST)

# the test command: every step runs, and the summary line counts them
CI_STEPS := check-function check-design-1ghz model-test sdc-check synth place early layout-check layout-check-cases \
    placed-netlist-eqcheck checks 1ghz-place 1ghz-layout-check compact-place compact-layout-check \
    compact-layout-check-broken b1-check-function b1-model-test b1-patch-mutants spare-cells-cases \
    b2-check-function b2-model-test b2-elaborate b2-patch-mutants mask-layers-cases \
    deep-check-function deep-model-test deep-elaborate deep-patch-mutants deep-layout-check-broken \
    deep-rtl-freeze deep-rtl-freeze-broken deep-unobservable-broken
ci:
	@passed=0; failed=0; missed=""; \
	for step in $(CI_STEPS); do \
	    echo "== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); missed="$$missed $$step"; fi; \
	done; \
	[ -z "$$missed" ] || echo "failed steps:$$missed"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# B0 keeps A0's supply wiring: every special-net segment and via of A0's DEF is in B0's, and nothing else;
# the frozen table of sign-off covers only the layers that carry no signal wires
supply-check:
	python3 scripts/compare_supply.py $(FLOW_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.def

# the comparison must fail on a B0 DEF with one strap moved
supply-check-broken:
	mkdir -p $(CHECKS_DIR)
	sed '0,/\(NEW M5 [0-9]* + SHAPE STRIPE ( \)\([0-9]*\)/s//\1999\2/' $(ECO_RESULTS)/6_final.def > $(CHECKS_DIR)/supply_broken.def
	! python3 scripts/compare_supply.py $(FLOW_RESULTS)/6_final.def $(CHECKS_DIR)/supply_broken.def > $(CHECKS_DIR)/supply_broken.txt
	grep -x 'FAIL VDD: 1 segments lost, 1 added, 0 via definitions changed' $(CHECKS_DIR)/supply_broken.txt
