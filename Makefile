# aldhibah_rtr build
SHELL := /bin/bash
TOP := aldhibah_rtr
CONFIG := signoff/$(TOP).toml
BUILD := build
THREADS ?= 8

.PHONY: all ci check-design check-function placed-netlist-eqcheck signoff doc-picture clean

all: place

-include tools/synth.mk
-include tools/layout.mk
-include tools/checks.mk
-include model/model.mk

# function checks of the sign-off command on the RTL and bench
check-design:
	signoff run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/design

clean:
	rm -rf $(BUILD)/*

# the whole sign-off from a clean build, then the project's own checks of the final database
signoff: final
	signoff run $(CONFIG) -j $(THREADS) --out $(BUILD)/signoff/full
	$(MAKE) --no-print-directory layout-check checks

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
