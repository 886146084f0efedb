# ============================================================================
# mutants.mk   Hand-chosen mutants of the top-level modules
# ============================================================================

# The script calls this file alone for each bench run, so it brings the
# tool settings itself when no Makefile has read them.
ifndef simulate
include tools/tools.mk
include flow/settings.mk
endif

BUILD           ?= build
MUTANTS         := $(BUILD)/mutants-top
MUTANT_TABLE     = tb/mutants/top_mutants.txt
MUTANT_PROOFS    = tb/mutants/top_proofs.txt
MUTANT_SCRIPT    = scripts/mutate_top.py
MUTANT_DESIGN    = designs/hme_top.json
MUTANT_RTL      := $(shell python3 -c "import json;print(' '.join(json.load(open('$(MUTANT_DESIGN)'))['files']))")
MUTANT_BENCH    := $(shell python3 -c "import json;print(' '.join(json.load(open('$(MUTANT_DESIGN)'))['bench']['files']))")
MUTANT_MACRO     = rtl/macro/fakeregfile_128x64.v
MUTANT_CELLS     = $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
MUTANT_CASES     = $(sort $(wildcard tests/cases/*))

MUTANT_JOBS      = 3
MUTANT_THREADS   = 4
MUTANT_TIMEOUT   = 300
PROOF_TIMEOUT    = 600

.PHONY: mutants-top mutants-top-negative mutant-run
FORCE:

# ----------------------------------------------------------------------------
# One bench run
# ----------------------------------------------------------------------------
# Called by the script with MUTANT_DIR, a copy of rtl/, and MUTANT_TEST. The
# clock gate wrapper takes the kit's model of its cell.
mutant-run: SIM_THREADS = $(MUTANT_THREADS)
mutant-run:
	$(if $(and $(MUTANT_DIR),$(MUTANT_TEST)),,$(error mutant-run needs MUTANT_DIR and MUTANT_TEST))
	$(call simulate,hme_tb,$(MUTANT_CELLS) $(addprefix $(MUTANT_DIR)/,$(MUTANT_MACRO) $(MUTANT_RTL)) \
	  $(MUTANT_BENCH),,+test=$(MUTANT_TEST),$(MUTANT_DIR)/$(MUTANT_TEST).log)

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# The stamp holds the content of every input and the run settings, and is
# rewritten only when they change.
MUTANT_INPUTS    = $(MUTANT_RTL) $(MUTANT_MACRO) $(MUTANT_CELLS) $(MUTANT_BENCH) $(MUTANT_CASES) \
                   $(MUTANT_TABLE) $(MUTANT_PROOFS) $(MUTANT_SCRIPT) $(MUTANT_DESIGN) tb/mutants/mutants.mk \
                   $(sort $(wildcard tb/formal/*)) tools/tools.mk tools/mutant_equivalence.sh flow/settings.mk

$(MUTANTS)/inputs.stamp: FORCE
	@mkdir -p $(@D)
	@sha256sum $(MUTANT_INPUTS) > $@.new || { rm -f $@.new; echo "$@: an input is missing"; exit 1; }
	@echo '$(MUTANT_JOBS) $(MUTANT_THREADS) $(MUTANT_TIMEOUT) $(PROOF_TIMEOUT)' | sha256sum >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ----------------------------------------------------------------------------
# Mutants
# ----------------------------------------------------------------------------
# The report's last line is the verdict. A report that failed stays until
# an input changes; remove it to run the same inputs again. A survivor
# counts as equivalent when the proof that the map names for it passes.
MUTANT_OPTIONS   = --jobs $(MUTANT_JOBS) --timeout $(MUTANT_TIMEOUT) --proof-timeout $(PROOF_TIMEOUT)

mutants-top: $(MUTANTS)/report.txt
	@cat $< 2>/dev/null; line=$$(tail -1 $< 2>/dev/null); \
	case "$$line" in "MUTANTS PASS "*) ;; *) echo "$<: MUTANTS PASS expected"; exit 1;; esac

$(MUTANTS)/report.txt: $(MUTANTS)/inputs.stamp
	@rm -f $@
	-python3 $(MUTANT_SCRIPT) --table $(MUTANT_TABLE) --proofs $(MUTANT_PROOFS) --out $(MUTANTS) \
	  $(MUTANT_OPTIONS) > /dev/null

# Negative run: the unmutated RTL as the only mutant must survive, with no
# proof, and the check must fail on it for that reason alone.
MUTANT_NULL_LINE = MUTANTS FAIL 0 of 1 killed, 0 proved equivalent, 1 survived, 0 could not run

mutants-top-negative: $(MUTANTS)/negative/report.txt
	@line=$$(tail -1 $< 2>/dev/null); echo "$$line"; \
	case "$$line" in "$(MUTANT_NULL_LINE)") ;; *) echo "$<: $(MUTANT_NULL_LINE) expected"; exit 1;; esac

$(MUTANTS)/negative/report.txt: $(MUTANTS)/inputs.stamp
	@rm -f $@
	-python3 $(MUTANT_SCRIPT) --null --out $(MUTANTS)/negative $(MUTANT_OPTIONS) > /dev/null
