# ============================================================================
# model.mk   Model checking of the ordering rules
# ============================================================================

BUILD         ?= build
MODEL_BUILD   := $(BUILD)/model
MODELS        := hme_messages hme_bank_cycle
MODEL_THREADS := 4
MODEL_LIMIT   := 300

.PHONY: model model-fault $(addprefix model-,$(MODELS))
model: $(addprefix model-,$(MODELS))

# Generates the verifier, runs it and fails on any error, on a missed cover
# or on a run that does not finish within MODEL_LIMIT seconds.
# $(call check_model,NAME,SOURCE)
define check_model
	@mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$(1).c $(2)
	cc -O2 -mcx16 -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	@start=$$(date +%s); \
	timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1; \
	status=$$?; \
	end=$$(date +%s); \
	grep 'states, .* rules fired' $(MODEL_BUILD)/$(1).log | sed 's/^[[:space:]]*/$(1): /'; \
	echo "$(1): $$((end - start)) s wall time"; \
	if [ $$status -eq 124 ]; then echo "$(1): FAIL, no result within $(MODEL_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$(1).log; then \
	  grep -A2 'error trace for the error\|violated\|not hit' $(MODEL_BUILD)/$(1).log | head -5; \
	  echo "$(1): FAIL, see $(MODEL_BUILD)/$(1).log"; exit 1; \
	fi; \
	echo "$(1): PASS"
endef

$(addprefix model-,$(MODELS)): model-%: model/%.m
	$(call check_model,$*,$<)

# One run with constants changed, for the fault switches. A fault run is
# expected to fail and keeps its counterexample in the log.
# make model-fault MODEL=hme_messages MODEL_SET="FAULT_DISABLE_HANG=true"
MODEL         ?= hme_messages
MODEL_SET     ?=
model-fault: model/$(MODEL).m
	@mkdir -p $(MODEL_BUILD)
	cp $< $(MODEL_BUILD)/$(MODEL)_fault.m
	@for pair in $(MODEL_SET); do \
	  name=$${pair%%=*}; value=$${pair#*=}; \
	  sed -i "s/^\(  $$name *\): [^;]*;/\1: $$value;/" $(MODEL_BUILD)/$(MODEL)_fault.m; \
	  grep -q "^  $$name *: $$value;" $(MODEL_BUILD)/$(MODEL)_fault.m || { echo "no constant $$name"; exit 1; }; \
	done
	$(call check_model,$(MODEL)_fault,$(MODEL_BUILD)/$(MODEL)_fault.m)
