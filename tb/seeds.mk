# ============================================================================
# seeds.mk   Bench runs of the top at further seeds
# ============================================================================

SEEDS           ?= 2 3 4 5 6
SEED_DIR        := $(BUILD)/seeds
SEED_DESIGN      = designs/hme_top.json
SEED_RTL        := $(shell python3 -c "import json;print(' '.join(json.load(open('$(SEED_DESIGN)'))['files']))")
SEED_BENCH      := $(shell python3 -c "import json;print(' '.join(json.load(open('$(SEED_DESIGN)'))['bench']['files']))")
SEED_TESTS      := $(shell python3 -c "import json;print(' '.join(a[6:] for a in json.load(open('$(SEED_DESIGN)'))['bench']['plusargs']))")
SEED_FILES       = $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v rtl/macro/fakeregfile_128x64.v \
                   $(SEED_RTL) $(SEED_BENCH)
SEED_LOGS       := $(foreach seed,$(SEEDS),$(foreach test,$(SEED_TESTS),$(SEED_DIR)/$(test).$(seed).log))

.PHONY: bench-seeds bench-seeds-negative

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# Each run is redone when the RTL, the bench or its cases change. A failed
# run leaves its log as .failed and fails the target, so the summary below
# lists it with the runs that passed.
$(SEED_DIR)/inputs.stamp: FORCE
	@mkdir -p $(@D)
	@sha256sum $(SEED_FILES) $(sort $(wildcard tests/cases/*)) tb/seeds.mk > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SEED_DIR)/%.log: $(SEED_DIR)/inputs.stamp
	$(call simulate,hme_tb,$(SEED_FILES),,+test=$(basename $*) +seed=$(subst .,,$(suffix $*)),$@)

bench-seeds:
	-@$(MAKE) --no-print-directory -k $(SEED_LOGS)
	@python3 scripts/seed_report.py --out $(SEED_DIR)/report.txt $(SEED_LOGS)

# Negative run: a log cut before the bench's verdict must fail the report.
bench-seeds-negative:
	@mkdir -p $(SEED_DIR)/negative
	@printf 'Test workload, seed 2, core period 0.714 ns\n' > $(SEED_DIR)/negative/workload.2.log
	@! python3 scripts/seed_report.py --out $(SEED_DIR)/negative/report.txt $(SEED_DIR)/negative/workload.2.log
	@tail -1 $(SEED_DIR)/negative/report.txt
