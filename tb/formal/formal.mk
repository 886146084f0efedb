# ============================================================================
# formal.mk   Proofs behind the top's surviving mutants
# ============================================================================

# The mutant check calls this file alone, so it brings the tool settings
# itself when no Makefile has read them.
ifndef boundary_check
include tools/tools.mk
include flow/settings.mk
endif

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
# Equivalence of mutated and original logic
# ----------------------------------------------------------------------------
# Each proof builds a miter of a boundary and its copy with one mutant of the
# mutant table, taken by the table's own edit, and proves by k-induction that
# every output agrees. The equivalence checker compares the same boundary
# against a synthesized netlist of the mutated copy at the same time, and
# both must pass. PROOF_MUTANT names the mutant, so that the mutant check can
# run the target for the mutant that it maps to it. A mutant of another
# module leaves no module to rename, and the target fails.

# $(call mutant_module,MUTANT,MODULE,FILE) writes the mutated module under
# the name MODULE_mutant.
define mutant_module
	@python3 scripts/mutate_top.py --print-mutant $(1) | sed 's/^module $(2)\b/module $(2)_mutant/' > $(3)
	@grep -q "^module $(2)_mutant\b" $(3)
endef

# $(call mutant_boundary,SOURCE,FILE,BOUNDARY,MODULE) writes the boundary
# under the name BOUNDARY_mutant, with MODULE_mutant in place of MODULE.
define mutant_boundary
	@sed -e 's/^module $(3)\b/module $(3)_mutant/' -e 's/^\(    \)$(4)\b/\1$(4)_mutant/' $(1) > $(2)
	@grep -q "^module $(3)_mutant\b" $(2) && grep -q "^    $(4)_mutant\b" $(2)
endef

# $(call equiv_solve,WORKDIR,CONFIGURATION,CHECKER) runs the checker's
# command in the background beside the solver, and fails unless the checker
# passes. $(call equiv_refute,...) fails unless the checker finds a
# difference.
define equiv_solve
	@{ $(3) > $(1)/checker.log 2>&1; echo $$? > $(1)/checker.status; } & \
	cd $(1) && { sby -f $(2) > sby.log 2>&1; wait; tail -1 checker.log; tail -1 sby.log; }
	@test "$$(cat $(1)/checker.status)" = 0
endef

define equiv_refute
	@{ $(3) > $(1)/checker.log 2>&1; echo $$? > $(1)/checker.status; } & \
	cd $(1) && { sby -f $(2) > sby.log 2>&1; wait; tail -1 checker.log; tail -1 sby.log; }
	@test "$$(cat $(1)/checker.status)" = 1
endef

# ----------------------------------------------------------------------------
# Core control and sequencer
# ----------------------------------------------------------------------------
SEQUENCER_EQUIV_FILES = rtl/hme_sync.v rtl/hme_event_counter.v rtl/hme_core_control.v \
                        rtl/hme_sequencer.v tb/formal/clock_gate_model.v tb/formal/formal_clock.v \
                        tb/formal/sequencer_control.v tb/formal/sequencer_equiv.sv \
                        tb/formal/sequencer_equiv.sby
SEQUENCER_RTL         = rtl/hme_sync.v rtl/hme_event_counter.v rtl/hme_core_control.v \
                        rtl/hme_sequencer.v tb/formal/sequencer_control.v
SEQUENCER_MUTANT      = hme_sequencer_mutant.v sequencer_control_mutant.v

# $(call sequencer_miter,WORKDIR,MUTANT)
define sequencer_miter
	$(call formal_copy,$(1),$(SEQUENCER_EQUIV_FILES))
	$(call mutant_module,$(2),hme_sequencer,$(1)/hme_sequencer_mutant.v)
	$(call mutant_boundary,tb/formal/sequencer_control.v,$(1)/sequencer_control_mutant.v,sequencer_control,hme_sequencer)
endef

# $(call sequencer_checker,WORKDIR)
sequencer_checker = $(call boundary_check,$(1)/checker,reset_n,sequencer_control,sequencer_control_mutant,\
                    $(SEQUENCER_RTL),rtl/hme_sync.v rtl/hme_event_counter.v rtl/hme_core_control.v \
                    $(addprefix $(1)/,$(SEQUENCER_MUTANT)))

.PHONY: prove-equiv-seq_probe_bist prove-equiv-seq_probe_bist-negative

prove-equiv-seq_probe_bist: PROOF_MUTANT = seq_probe_bist
prove-equiv-seq_probe_bist:
	$(call sequencer_miter,$(FORMAL)/equiv_$(PROOF_MUTANT),$(PROOF_MUTANT))
	$(call equiv_solve,$(FORMAL)/equiv_$(PROOF_MUTANT),sequencer_equiv.sby,\
	  $(call sequencer_checker,$(FORMAL)/equiv_$(PROOF_MUTANT)))
	$(call formal_proved,$(FORMAL)/equiv_$(PROOF_MUTANT))

# Negative run: the same edit, with enable_applied dropped in place of
# bist_running, opens the probe port while the engine is disabled. Without
# the lemmas and with a deeper base case, the solver must find a trace that
# ends at a difference of the outputs.
SEQUENCER_ALLOWED = wire probe_allowed = enable_applied & ~hold_valid[HOLD_DEPTH-1];
SEQUENCER_OPEN    = wire probe_allowed = ~bist_running \& ~hold_valid[HOLD_DEPTH-1];
SEQUENCER_NEGATIVE = $(FORMAL)/equiv_seq_probe_bist_negative

prove-equiv-seq_probe_bist-negative:
	$(call sequencer_miter,$(SEQUENCER_NEGATIVE),seq_probe_bist)
	@grep -qF '$(SEQUENCER_ALLOWED)' $(SEQUENCER_NEGATIVE)/hme_sequencer_mutant.v
	@sed -i 's/$(subst [,\[,$(SEQUENCER_ALLOWED))/$(SEQUENCER_OPEN)/' $(SEQUENCER_NEGATIVE)/hme_sequencer_mutant.v
	@! grep -qF '$(SEQUENCER_ALLOWED)' $(SEQUENCER_NEGATIVE)/hme_sequencer_mutant.v
	@sed -i -e 's/^depth .*/depth 12/' -e 's/^read_slang /read_slang -D OUTPUTS_ONLY /' \
	  $(SEQUENCER_NEGATIVE)/sequencer_equiv.sby
	@grep -q "^read_slang -D OUTPUTS_ONLY " $(SEQUENCER_NEGATIVE)/sequencer_equiv.sby
	$(call equiv_refute,$(SEQUENCER_NEGATIVE),sequencer_equiv.sby,$(call sequencer_checker,$(SEQUENCER_NEGATIVE)))
	$(call formal_refuted,$(SEQUENCER_NEGATIVE))

# ----------------------------------------------------------------------------
# The two reference bus stages in series
# ----------------------------------------------------------------------------
REFERENCE_EQUIV_FILES = rtl/hme_ref_pipe.v tb/formal/clock_gate_model.v tb/formal/formal_clock.v \
                        tb/formal/reference_stages.v tb/formal/reference_equiv.sv \
                        tb/formal/reference_equiv.sby
REFERENCE_RTL         = rtl/hme_ref_pipe.v tb/formal/reference_stages.v
REFERENCE_MUTANT      = hme_ref_pipe_mutant.v reference_stages_mutant.v

# $(call reference_miter,WORKDIR,MUTANT)
define reference_miter
	$(call formal_copy,$(1),$(REFERENCE_EQUIV_FILES))
	$(call mutant_module,$(2),hme_ref_pipe,$(1)/hme_ref_pipe_mutant.v)
	$(call mutant_boundary,tb/formal/reference_stages.v,$(1)/reference_stages_mutant.v,reference_stages,hme_ref_pipe)
endef

# $(call reference_checker,WORKDIR), with the plain stage for the negative run
reference_checker = $(call boundary_check,$(1)/checker,reset_n,reference_stages,reference_stages_mutant,\
                    $(REFERENCE_RTL),rtl/hme_ref_pipe.v $(addprefix $(1)/,$(REFERENCE_MUTANT)))

.PHONY: prove-equiv-ref_group_order prove-equiv-ref_group_order-negative

prove-equiv-ref_group_order: PROOF_MUTANT = ref_group_order
prove-equiv-ref_group_order:
	$(call reference_miter,$(FORMAL)/equiv_$(PROOF_MUTANT),$(PROOF_MUTANT))
	$(call equiv_solve,$(FORMAL)/equiv_$(PROOF_MUTANT),reference_equiv.sby,\
	  $(call reference_checker,$(FORMAL)/equiv_$(PROOF_MUTANT)))
	$(call formal_proved,$(FORMAL)/equiv_$(PROOF_MUTANT))

# Negative run: with the second stage of the mutated copy left plain, the
# groups leave reversed, and the solver must find the trace.
REFERENCE_NEGATIVE = $(FORMAL)/equiv_ref_group_order_negative

prove-equiv-ref_group_order-negative:
	$(call reference_miter,$(REFERENCE_NEGATIVE),ref_group_order)
	@sed -i 's/^    hme_ref_pipe_mutant u_stage2\b/    hme_ref_pipe u_stage2/' $(REFERENCE_NEGATIVE)/reference_stages_mutant.v
	@grep -q "^    hme_ref_pipe u_stage2\b" $(REFERENCE_NEGATIVE)/reference_stages_mutant.v
	$(call equiv_refute,$(REFERENCE_NEGATIVE),reference_equiv.sby,$(call reference_checker,$(REFERENCE_NEGATIVE)))
	$(call formal_refuted,$(REFERENCE_NEGATIVE))
