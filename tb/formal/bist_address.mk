# ============================================================================
# bist_address.mk   Equivalence proof of the uncleared BIST address
# ============================================================================

BUILD             ?= build
BIST_ADDRESS_WORK := $(BUILD)/survivors
BIST_ADDRESS_LIBS  = $(call slow_libs,RVT) $(MACRO_LIB_KIT)

BIST_ADDRESS_RTL    = rtl/hme_bucket_table.v rtl/hme_mux.v rtl/hme_sram_128x64.v \
                      rtl/macro/fakeregfile_128x64.v
BIST_ADDRESS_FORMAL = tb/formal/bist_address_equiv.sv tb/formal/bist_address.sby

# ----------------------------------------------------------------------------
# Survivor 105: BIST address not cleared by a core reset
# ----------------------------------------------------------------------------
# The mutant holds reset at 0 in the clear of bist_address alone. With reset
# high and bist_start low the address then takes the branch that it takes
# without a reset, so the copy keeps that branch under the clear.
BIST_ADDRESS_CLEAR = bist_address <= 7'd0;
BIST_ADDRESS_STEP  = ~(bist_running & bist_phase) ? bist_address : bist_last_word ? \
                     (bist_next_down ? 7'd127 : 7'd0) : bist_descending ? bist_address - 7'd1 : \
                     bist_address + 7'd1

# $(call bist_address_edit,FILE,FROM,TO) replaces text that occurs exactly once
define bist_address_edit
	@python3 -c 'import sys; path, old, new = sys.argv[1:]; text = open(path).read(); \
	  text.count(old) == 1 or sys.exit("edit not applied in " + path); \
	  open(path, "w").write(text.replace(old, new))' $(1) "$(2)" "$(3)"
endef

# $(call bist_address_copies,WORKDIR,CLEAR) writes the mutated table, whose
# address is cleared only by CLEAR
define bist_address_copies
	@rm -rf $(1) && mkdir -p $(1)
	@cp $(BIST_ADDRESS_RTL) $(BIST_ADDRESS_FORMAL) $(1)/
	@sed 's/^module hme_bucket_table #(/module hme_bucket_table_mutant #(/' rtl/hme_bucket_table.v \
	  > $(1)/hme_bucket_table_mutant.v
	$(call bist_address_edit,$(1)/hme_bucket_table_mutant.v,$(BIST_ADDRESS_CLEAR),bist_address <= $(2) ? 7'd0 : $(BIST_ADDRESS_STEP);)
endef

# $(call bist_address_checker,WORKDIR) runs the equivalence checker with the
# macros as library cells, and leaves its exit code in WORKDIR/checker.status
define bist_address_checker
	@echo "equivalence: hme_bucket_table against hme_bucket_table_mutant"
	@THREADS=1 bash tools/mutant_equivalence.sh $(1)/checker hme_bucket_table hme_bucket_table_mutant \
	  clk reset=1 none $(BIST_ADDRESS_LIBS) \
	  -- $(1)/hme_bucket_table.v $(1)/hme_mux.v $(1)/hme_sram_128x64.v \
	  -- $(1)/hme_bucket_table_mutant.v $(1)/hme_mux.v $(1)/hme_sram_128x64.v; \
	  echo $$? > $(1)/checker.status
endef

.PHONY: prove-survivor-105 prove-survivor-105-negative

prove-survivor-105:
	$(call bist_address_copies,$(BIST_ADDRESS_WORK)/105,bist_start)
	$(call bist_address_checker,$(BIST_ADDRESS_WORK)/105)
	@cd $(BIST_ADDRESS_WORK)/105 && { sby -j 1 -f bist_address.sby prove > sby.log 2>&1; tail -1 sby.log; }
	@test "$$(cat $(BIST_ADDRESS_WORK)/105/checker.status)" = 0
	$(call formal_proved,$(BIST_ADDRESS_WORK)/105)

# Negative run: the address cleared by a reset alone starts a second BIST
# where the first stopped. The checker must show a difference, and a
# bounded search without the lemmas must reach one at a port or macro pin.
prove-survivor-105-negative:
	$(call bist_address_copies,$(BIST_ADDRESS_WORK)/105_negative,reset)
	$(call bist_address_checker,$(BIST_ADDRESS_WORK)/105_negative)
	@cd $(BIST_ADDRESS_WORK)/105_negative && { sby -j 1 -f bist_address.sby negative > sby.log 2>&1; tail -1 sby.log; }
	@test "$$(cat $(BIST_ADDRESS_WORK)/105_negative/checker.status)" = 1
	$(call formal_refuted,$(BIST_ADDRESS_WORK)/105_negative)
