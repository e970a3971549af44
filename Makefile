# aldhibah_rtr build
SHELL := /bin/bash
TOP := aldhibah_rtr
CONFIG := signoff/$(TOP).toml
BUILD := build
THREADS ?= 8

.PHONY: all ci check-design check-function placed-netlist-eqcheck signoff doc-picture doc-pins clean supply-check supply-check-broken

all: place

-include tools/synth.mk
-include tools/layout.mk
-include tools/checks.mk
-include tools/eco.mk
-include tools/views.mk
-include model/model.mk

# function checks of the sign-off command on the RTL and bench
check-design:
	signoff run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/design

clean:
	rm -rf $(BUILD)/*

# release: A0 and B0 rebuilt to GDS, the ECO included, both whole sign-offs and the project's own checks;
# every step runs, and the summary line counts them. SIGNOFF_FLAGS=--release for a release run.
# A whole run spends about 80 of its 85 minutes in two single-threaded constraint audits, so the two
# revisions run side by side at 4 threads each, with the own checks beside them
CONFIG_B0 := signoff/$(TOP)_b0.toml
SIGNOFF_FLAGS ?=
SIGNOFF_THREADS ?= 4
SIGNOFF_RUNS := signoff-a0 signoff-b0
SIGNOFF_STEPS := layout-check checks eco-measure supply-check supply-check-broken \
    views-a0 views-b0 m7-check-a0 m7-check-b0 m7-check-broken

.PHONY: signoff-a0 signoff-b0

signoff-a0:
	signoff run $(CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/full

signoff-b0:
	signoff run $(CONFIG_B0) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/b0

signoff: final
	$(MAKE) --no-print-directory eco
	mkdir -p $(BUILD)/signoff
	@for run in $(SIGNOFF_RUNS); do \
	    rm -f $(BUILD)/signoff/$$run.rc; \
	    ( $(MAKE) --no-print-directory $$run > $(BUILD)/signoff/$$run.log 2>&1; \
	      echo $$? > $(BUILD)/signoff/$$run.rc ) & \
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
	    if [ "$$(cat $(BUILD)/signoff/$$run.rc 2>/dev/null)" = 0 ]; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); missed="$$missed $$run"; fi; \
	done; \
	[ -z "$$missed" ] || echo "failed steps:$$missed"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# the integration notes' pin table, from the routed DEF
doc-pins: $(FINAL_DEF)
	python3 scripts/pin_table.py $< --title "Signal pins of A0 and B0 (positions from the die's south-west corner)" > doc/pins.rst

# the README's picture: the final layout picture scaled down
doc-picture: $(FINAL_PICTURE)
	convert $< -resize 640x -colors 96 PNG8:doc/images/$(TOP)_a0.png

# function checks with coverage and mutants, as CI runs them
check-function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/function

# the placed netlist proved equal to the RTL
placed-netlist-eqcheck: $(PLACED_NETLIST)
	$(MAKE) --no-print-directory eqcheck EQ_NETLIST=$(PLACED_NETLIST)

# the test command: every step runs, and the summary line counts them
CI_STEPS := check-function model-test synth place early layout-check layout-check-cases placed-netlist-eqcheck checks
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
