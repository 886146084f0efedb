# ============================================================================
# formal.mk   Property proofs behind the top's surviving mutants
# ============================================================================

BUILD           ?= build
FORMAL          := $(BUILD)/formal

# $(call formal_copy,WORKDIR,FILES) copies the files into an empty folder,
# and $(call formal_solve,WORKDIR,CONFIGURATION) runs the proof there.
define formal_copy
	@rm -rf $(1) && mkdir -p $(1)
	@cp $(2) $(1)/
endef

define formal_solve
	@cd $(1) && { sby -f $(2) > sby.log 2>&1; tail -1 sby.log; }
endef

# Only a proof by k-induction passes, and a negative run passes only on a
# trace that breaks the property.
define formal_proved
	@grep -q "successful proof by k-induction" $(1)/sby.log && grep -q "DONE (PASS, rc=0)" $(1)/sby.log
endef

define formal_refuted
	@grep -q "DONE (FAIL, rc=2)" $(1)/sby.log
endef

# ----------------------------------------------------------------------------
# Engine enable and BIST
# ----------------------------------------------------------------------------
BIST_ENABLE_FILES = rtl/hme_sync.v rtl/hme_event_counter.v rtl/hme_core_control.v \
                    tb/formal/clock_gate_box.v tb/formal/bist_enable.sv tb/formal/bist_enable.sby

.PHONY: prove-bist-enable prove-bist-enable-negative

prove-bist-enable:
	$(call formal_copy,$(FORMAL)/bist_enable,$(BIST_ENABLE_FILES))
	$(call formal_solve,$(FORMAL)/bist_enable,bist_enable.sby)
	$(call formal_proved,$(FORMAL)/bist_enable)

# Negative run: with the enable no longer held while BIST runs, the
# solver must find a trace that breaks the property.
BIST_ENABLE_HOLD = (bist_running_next | status_bist_running) ? status_enabled : enable_request_next;

prove-bist-enable-negative:
	$(call formal_copy,$(FORMAL)/negative,$(BIST_ENABLE_FILES))
	@grep -qF '= $(BIST_ENABLE_HOLD)' $(FORMAL)/negative/hme_core_control.v
	@sed -i 's/= $(BIST_ENABLE_HOLD)/= enable_request_next;/' \
	  $(FORMAL)/negative/hme_core_control.v
	@! grep -qF '= $(BIST_ENABLE_HOLD)' $(FORMAL)/negative/hme_core_control.v
	$(call formal_solve,$(FORMAL)/negative,bist_enable.sby)
	$(call formal_refuted,$(FORMAL)/negative)

# ----------------------------------------------------------------------------
# Reference bus group order
# ----------------------------------------------------------------------------
# The reversed stage is the mutant ref_group_order of the mutant table,
# under a module name of its own.
REF_ORDER_FILES  = rtl/hme_ref_pipe.v tb/formal/clock_gate_model.v \
                   tb/formal/ref_group_order.sv tb/formal/ref_group_order.sby

define reversed_stage
	@python3 scripts/mutate_top.py --print-mutant ref_group_order \
	  | sed 's/^module hme_ref_pipe (/module hme_ref_pipe_reversed (/' > $(1)
	@grep -q "^module hme_ref_pipe_reversed (" $(1)
endef

.PHONY: prove-ref-order prove-ref-order-negative

prove-ref-order:
	$(call formal_copy,$(FORMAL)/ref_order,$(REF_ORDER_FILES))
	$(call reversed_stage,$(FORMAL)/ref_order/hme_ref_pipe_reversed.v)
	$(call formal_solve,$(FORMAL)/ref_order,ref_group_order.sby)
	$(call formal_proved,$(FORMAL)/ref_order)

# Negative run: with only the first stage reversed, the solver must find a
# trace in which the bus delivers its groups out of order.
prove-ref-order-negative:
	$(call formal_copy,$(FORMAL)/ref_order_negative,$(REF_ORDER_FILES))
	$(call reversed_stage,$(FORMAL)/ref_order_negative/hme_ref_pipe_reversed.v)
	@sed -i 's/hme_ref_pipe_reversed u_reversed_stage2/hme_ref_pipe u_reversed_stage2/' \
	  $(FORMAL)/ref_order_negative/ref_group_order.sv
	@grep -q "hme_ref_pipe u_reversed_stage2" $(FORMAL)/ref_order_negative/ref_group_order.sv
	$(call formal_solve,$(FORMAL)/ref_order_negative,ref_group_order.sby)
	$(call formal_refuted,$(FORMAL)/ref_order_negative)
