BUILD ?= build
MODEL_BUILD := $(BUILD)/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 300

MODEL_PASS := credit_link credit_link_rogue ingress_pipeline
MODEL_FAIL := credit_link_no_total_guard ingress_pipeline_no_bypass
MODEL_RESULTS := $(addprefix $(MODEL_BUILD)/,$(addsuffix .result,$(MODEL_PASS) $(MODEL_FAIL)))

# message each expected failure must end with
credit_link_no_total_guard_error := receiver buffer overflow
ingress_pipeline_no_bypass_error := head advance follows a next pointer never written

.PHONY: model model-test model-vectors

model: $(MODEL_RESULTS)
	@cat $^

model-test:
	python3 -m pytest model -q

model-vectors:
	python3 tests/cases/gen_vectors.py

$(MODEL_BUILD):
	mkdir -p $@

.PRECIOUS: $(MODEL_BUILD)/%.m $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier $(MODEL_BUILD)/%.log

# runs, each from a committed model with at most one constant changed
$(MODEL_BUILD)/%.m: model/murphi/%.m | $(MODEL_BUILD)
	cp $< $@

define model_variant
$(MODEL_BUILD)/$(1).m: model/murphi/$(2).m | $(MODEL_BUILD)
	sed 's/^  $(3): .*;$$$$/  $(3): $(4);/' $$< > $$@
	grep -q '^  $(3): $(4);$$$$' $$@
endef

$(eval $(call model_variant,credit_link_rogue,credit_link,ROGUE_SENDER,true))
$(eval $(call model_variant,credit_link_no_total_guard,credit_link,TOTAL_GUARD,false))
$(eval $(call model_variant,ingress_pipeline_no_bypass,ingress_pipeline,TAIL_BYPASS,false))

# a single thread makes the expected failures give the shortest trace
$(addprefix $(MODEL_BUILD)/,$(addsuffix .c,$(MODEL_FAIL))): MODEL_THREADS := 1

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	@command -v rumur > /dev/null || { echo "model: rumur is not on PATH (install the rumur package)"; exit 1; }
	rumur --threads $(MODEL_THREADS) --pack-state off --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier
	{ timeout $(MODEL_TIMEOUT) $< ; echo "exit $$?" ; } > $@ 2>&1 || true

$(addprefix $(MODEL_BUILD)/,$(addsuffix .result,$(MODEL_PASS))): $(MODEL_BUILD)/%.result: $(MODEL_BUILD)/%.log
	@if grep -q '^exit 124$$' $<; then echo "model $*: ran past $(MODEL_TIMEOUT) s"; exit 1; fi
	@grep -q '^exit 0$$' $< && grep -q 'No error found' $< || { grep -v '^	 thread' $< | tail -40; echo "model $*: FAILED"; exit 1; }
	@echo "model $*: passed, $$(grep -o '[0-9]* states, [0-9]* rules fired in [0-9]*s' $< | tail -1)" > $@

$(addprefix $(MODEL_BUILD)/,$(addsuffix .result,$(MODEL_FAIL))): $(MODEL_BUILD)/%.result: $(MODEL_BUILD)/%.log
	@if grep -q '^exit 124$$' $<; then echo "model $*: ran past $(MODEL_TIMEOUT) s"; exit 1; fi
	@grep -q '^exit 1$$' $< && grep -q '$($*_error)' $< || { grep -v '^	 thread' $< | tail -40; echo "model $*: did not fail with '$($*_error)'"; exit 1; }
	@echo "model $*: failed as expected ($($*_error)), $$(grep -o '[0-9]* states, [0-9]* rules fired in [0-9]*s' $< | tail -1)" > $@
