# ============================================================================
# formal.mk   Property proofs of the top's control
# ============================================================================

BUILD           ?= build
FORMAL          := $(BUILD)/formal
FORMAL_FILES     = rtl/hme_sync.v rtl/hme_event_counter.v rtl/hme_core_control.v \
                   tb/formal/clock_gate_box.v tb/formal/bist_enable.sv tb/formal/bist_enable.sby

.PHONY: prove-bist-enable prove-bist-enable-negative

# $(call prove,WORKDIR)
define prove
	@rm -rf $(1) && mkdir -p $(1)
	@cp $(FORMAL_FILES) $(1)/
endef

# Only a proof by k-induction passes.
prove-bist-enable:
	$(call prove,$(FORMAL)/bist_enable)
	@cd $(FORMAL)/bist_enable && { sby -f bist_enable.sby > sby.log 2>&1; tail -1 sby.log; }
	@grep -q "successful proof by k-induction" $(FORMAL)/bist_enable/sby.log \
	  && grep -q "DONE (PASS, rc=0)" $(FORMAL)/bist_enable/sby.log

# Negative run: with the enable no longer held while BIST runs, the
# solver must find a trace that breaks the property.
BIST_ENABLE_HOLD = wire enabled_next        = (bist_running_next | status_bist_running) ? status_enabled : enable_request_next;

prove-bist-enable-negative:
	$(call prove,$(FORMAL)/negative)
	@grep -qF '$(BIST_ENABLE_HOLD)' $(FORMAL)/negative/hme_core_control.v
	@sed -i 's/= (bist_running_next | status_bist_running) ? status_enabled : enable_request_next;/= enable_request_next;/' \
	  $(FORMAL)/negative/hme_core_control.v
	@! grep -qF '$(BIST_ENABLE_HOLD)' $(FORMAL)/negative/hme_core_control.v
	@cd $(FORMAL)/negative && { sby -f bist_enable.sby > sby.log 2>&1; tail -1 sby.log; }
	@grep -q "DONE (FAIL, rc=2)" $(FORMAL)/negative/sby.log
