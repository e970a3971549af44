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

# release: A0, B0 (the ECO included), the 1 GHz grade and the compact derivative rebuilt to GDS, the four
# whole sign-offs, the compact's drop at its other three bump registrations and the project's own checks;
# every step runs, and the summary line counts them. SIGNOFF_FLAGS=--release for a release run. A whole run
# spends most of its time in two single-threaded constraint audits, so the runs go side by side at 4
# threads each, with the own checks beside them
CONFIG_B0 := signoff/$(TOP)_b0.toml
SIGNOFF_FLAGS ?=
SIGNOFF_THREADS ?= 4
SIGNOFF_RUNS := signoff-a0 signoff-1ghz signoff-b0 signoff-compact signoff-compact-x25y0 signoff-compact-x0y25 \
    signoff-compact-x25y25
# when each run begins: not before its minute after the start, and only while fewer runs than its cap are
# still running. Release 1.1 measured the memory: three whole runs started together peaked above the
# machine's 47 GB in their timing checks and B0's was killed, while a third started 45 minutes after the
# other two, once they had left their timing checks, fitted. A whole run of the compact derivative took
# 11.5 GB in its constraint audits and more in its timing checks (run record 11), so the fourth whole run
# waits until one of the first three has ended, and the three drop runs, which time nothing, until at most
# two whole runs are left
SIGNOFF_START_MIN := 0 0 45 46 135 135 135
SIGNOFF_CAP := 9 9 9 3 3 3 3
SIGNOFF_STEPS := sdc-check layout-check checks eco-measure supply-check supply-check-broken \
    1ghz-layout-check 1ghz-checks outline-check-1ghz outline-check-broken compact-layout-check compact-checks \
    views-a0 views-b0 views-1ghz views-compact views-compare-broken \
    m7-check-a0 m7-check-b0 m7-check-1ghz m7-check-compact m7-check-broken \
    port-timing-a0 port-timing-b0 port-timing-1ghz port-timing-compact doc-port-timing-broken

# the drop runs come from a pattern rule, which make skips for a phony target, so only the whole runs are
# phony here
.PHONY: signoff-a0 signoff-b0 signoff-1ghz signoff-compact

signoff-a0:
	signoff run $(CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/full

signoff-b0:
	signoff run $(CONFIG_B0) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/b0

signoff-1ghz:
	signoff run $(CONFIG_1GHZ) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/1ghz

signoff-compact:
	signoff run $(CONFIG_COMPACT) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/compact

# the compact's drop at the other three registrations of the bump grid, each with its own output folder
signoff-compact-%:
	signoff run signoff/compact/registration_$*.toml --only ir -j 2 --out $(BUILD)/signoff/compact-ir-$*

signoff: final
	$(MAKE) --no-print-directory eco
	$(MAKE) --no-print-directory 1ghz-final
	$(MAKE) --no-print-directory compact-final
	mkdir -p $(BUILD)/signoff
	rm -f $(BUILD)/signoff/*.running $(BUILD)/signoff/*.rc
	@set -- $(SIGNOFF_START_MIN); caps=($(SIGNOFF_CAP)); index=0; for run in $(SIGNOFF_RUNS); do \
	    cap=$${caps[$$index]}; \
	    ( sleep $$(($$1 * 60)); \
	      while [ $$(ls $(BUILD)/signoff/*.running 2>/dev/null | wc -l) -ge $$cap ]; do sleep 30; done; \
	      echo "$$run starts at $$(date +%T)" > $(BUILD)/signoff/$$run.running; \
	      $(MAKE) --no-print-directory $$run > $(BUILD)/signoff/$$run.log 2>&1; \
	      echo $$? > $(BUILD)/signoff/$$run.rc; \
	      cat $(BUILD)/signoff/$$run.running >> $(BUILD)/signoff/schedule.log; \
	      echo "$$run ends at $$(date +%T)" >> $(BUILD)/signoff/schedule.log; \
	      rm -f $(BUILD)/signoff/$$run.running ) & \
	    shift; index=$$((index + 1)); \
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
    compact-layout-check-broken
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
