# ============================================================================
# formal.mk   Property proofs behind the top's surviving mutants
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

# ----------------------------------------------------------------------------
# Engine enable and BIST
# ----------------------------------------------------------------------------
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

# ----------------------------------------------------------------------------
# Reference bus group order
# ----------------------------------------------------------------------------
# The reversed stage is the mutant ref_group_order of the mutant table,
# applied to a copy of the stage under a module name of its own.
REF_ORDER_FILES  = rtl/hme_ref_pipe.v tb/formal/clock_gate_model.v \
                   tb/formal/ref_group_order.sv tb/formal/ref_group_order.sby

define reversed_stage
	@python3 -c 'import sys; \
	  row = [line.rstrip("\n").split("\t") for line in open("tb/mutants/top_mutants.txt") if line.startswith("ref_group_order\t")]; \
	  name, path, original, replacement = row[0]; \
	  text = open(path).read(); \
	  assert text.count(original) == 1 and text.count("module hme_ref_pipe (") == 1; \
	  text = text.replace(original, replacement).replace("module hme_ref_pipe (", "module hme_ref_pipe_reversed ("); \
	  open(sys.argv[1], "w").write(text)' $(1)
endef

.PHONY: prove-ref-order prove-ref-order-negative

prove-ref-order:
	@rm -rf $(FORMAL)/ref_order && mkdir -p $(FORMAL)/ref_order
	@cp $(REF_ORDER_FILES) $(FORMAL)/ref_order/
	$(call reversed_stage,$(FORMAL)/ref_order/hme_ref_pipe_reversed.v)
	@cd $(FORMAL)/ref_order && { sby -f ref_group_order.sby > sby.log 2>&1; tail -1 sby.log; }
	@grep -q "successful proof by k-induction" $(FORMAL)/ref_order/sby.log \
	  && grep -q "DONE (PASS, rc=0)" $(FORMAL)/ref_order/sby.log

# Negative run: with only the first stage reversed, the solver must find a
# trace in which the bus delivers its groups out of order.
prove-ref-order-negative:
	@rm -rf $(FORMAL)/ref_order_negative && mkdir -p $(FORMAL)/ref_order_negative
	@cp $(REF_ORDER_FILES) $(FORMAL)/ref_order_negative/
	$(call reversed_stage,$(FORMAL)/ref_order_negative/hme_ref_pipe_reversed.v)
	@sed -i 's/hme_ref_pipe_reversed u_reversed_stage2/hme_ref_pipe u_reversed_stage2/' \
	  $(FORMAL)/ref_order_negative/ref_group_order.sv
	@grep -q "hme_ref_pipe u_reversed_stage2" $(FORMAL)/ref_order_negative/ref_group_order.sv
	@cd $(FORMAL)/ref_order_negative && { sby -f ref_group_order.sby > sby.log 2>&1; tail -1 sby.log; }
	@grep -q "DONE (FAIL, rc=2)" $(FORMAL)/ref_order_negative/sby.log
