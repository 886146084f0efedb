# ============================================================================
# survivors.mk   Equivalence proofs of the top's surviving mutants
# ============================================================================

BUILD           ?= build
SURVIVORS       := $(BUILD)/survivors
SURVIVOR_LIBS    = $(call slow_libs,RVT)

# $(call survivor_check,WORKDIR,GOLDEN_TOP,CANDIDATE_TOP,RESET,CONSTANTS,GOLDEN,CANDIDATE)
# runs the equivalence checker and leaves its exit code in WORKDIR.status.
define survivor_check
	@echo "equivalence: $(2) against $(3)"
	@bash tools/mutant_equivalence.sh $(1) $(2) $(3) clk $(4) $(5) \
	  $(SURVIVOR_LIBS) -- $(6) -- $(7); echo $$? > $(1).status
endef

define survivor_equal
	@test "$$(cat $(1).status)" = 0
endef

# A negative run passes only on a difference that the checker shows, with
# its waves
define survivor_differs
	@test "$$(cat $(1).status)" = 1
endef

# $(call edit,FILE,FROM,TO) replaces text that occurs exactly once
define edit
	@python3 -c 'import sys; path, old, new = sys.argv[1:]; text = open(path).read(); \
	  text.count(old) == 1 or sys.exit("edit not applied in " + path); \
	  open(path, "w").write(text.replace(old, new))' $(1) '$(2)' '$(3)'
endef

# ----------------------------------------------------------------------------
# Survivor 18: settings acknowledge synchronizer of the ring node
# ----------------------------------------------------------------------------
# The mutant inverts stage2 where it is read, in u_settings_ack_sync alone.
# The copies take the mutated synchronizer under a name of its own.
S18_RTL          = rtl/hme_ring_node.v rtl/hme_sync.v

# $(call s18_copies,SRC,FROM,TO) takes the inverted synchronizer where FROM
# names the instance
define s18_copies
	@rm -rf $(1) && mkdir -p $(1)
	@cp $(S18_RTL) $(1)/
	@sed 's/^module hme_sync #(/module hme_sync_inverted #(/' rtl/hme_sync.v > $(1)/hme_sync_inverted.v
	$(call edit,$(1)/hme_sync_inverted.v,assign q = stage2;,assign q = ~stage2;)
	@sed 's/^module hme_ring_node (/module hme_ring_node_mutant (/' rtl/hme_ring_node.v > $(1)/hme_ring_node_mutant.v
	$(call edit,$(1)/hme_ring_node_mutant.v,$(2),$(3))
endef

S18_GOLDEN       = $(SURVIVORS)/18/src/hme_ring_node.v $(SURVIVORS)/18/src/hme_sync.v
S18_MUTANT       = $(SURVIVORS)/18/src/hme_ring_node_mutant.v $(SURVIVORS)/18/src/hme_sync_inverted.v \
                   $(SURVIVORS)/18/src/hme_sync.v

.PHONY: prove-survivor-18 prove-survivor-18-negative

prove-survivor-18:
	$(call s18_copies,$(SURVIVORS)/18/src,hme_sync u_settings_ack_sync,hme_sync_inverted u_settings_ack_sync)
	$(call survivor_check,$(SURVIVORS)/18/forward,hme_ring_node,hme_ring_node_mutant,reset_n=0,none,$(S18_GOLDEN),$(S18_MUTANT))
	$(call survivor_check,$(SURVIVORS)/18/backward,hme_ring_node_mutant,hme_ring_node,reset_n=0,none,$(S18_MUTANT),$(S18_GOLDEN))
	$(call survivor_equal,$(SURVIVORS)/18/forward)
	$(call survivor_equal,$(SURVIVORS)/18/backward)

# Negative run: the same inversion in the status synchronizer reaches the
# status register, and the checker must show a difference.
prove-survivor-18-negative:
	$(call s18_copies,$(SURVIVORS)/18_negative/src,hme_sync #,hme_sync_inverted #)
	$(call survivor_check,$(SURVIVORS)/18_negative/forward,hme_ring_node,hme_ring_node_mutant,reset_n=0,none,$(subst /18/,/18_negative/,$(S18_GOLDEN)),$(subst /18/,/18_negative/,$(S18_MUTANT)))
	$(call survivor_differs,$(SURVIVORS)/18_negative/forward)

# ----------------------------------------------------------------------------
# Survivor 24: cost mask of way 13
# ----------------------------------------------------------------------------
# The mutant holds bit 6 of the cost mask at 1 in way 13 alone. Every way of
# the copied pipeline takes the mutated filter, which applies the change
# only where WAY is 13. The proof is split at the candidate bus between the
# probe pipeline and the sorter. Each half is a miter closed by k-induction,
# and the sorter's half assumes what the pipeline's half proves.
S24_PIPELINE_RTL = rtl/hme_probe_pipe.v rtl/hme_way_filter.v
S24_SORTER_RTL   = rtl/hme_sorter.v rtl/hme_sort4.v rtl/hme_merge4.v rtl/hme_mux.v
S24_FORMAL       = tb/formal/clock_gate_model.v tb/formal/input_drive.sv
S24_MASK         = cost <= distance & {11{keep_next}};
S24_HELD         = cost <= distance & ({11{keep_next}} | (WAY == 13 ? 64 : 0));
S24_CLEARED      = cost <= distance & {11{keep_next}} & ~(WAY == 13 ? 64 : 0);

# $(call s24_pipelines,SRC,MASK) copies the pipeline with the mutated filter
define s24_pipelines
	@rm -rf $(1) && mkdir -p $(1)
	@cp $(S24_PIPELINE_RTL) $(S24_FORMAL) tb/formal/probe_mask.sv tb/formal/probe_mask.sby $(1)/
	@sed 's/^module hme_way_filter #(/module hme_way_filter_mutant #(/' rtl/hme_way_filter.v > $(1)/hme_way_filter_mutant.v
	$(call edit,$(1)/hme_way_filter_mutant.v,$(S24_MASK),$(2))
	@sed 's/^module hme_probe_pipe #(/module hme_probe_pipe_mutant #(/' rtl/hme_probe_pipe.v > $(1)/hme_probe_pipe_mutant.v
	$(call edit,$(1)/hme_probe_pipe_mutant.v,hme_way_filter #,hme_way_filter_mutant #)
endef

# $(call s24_sorters,SRC)
define s24_sorters
	@rm -rf $(1) && mkdir -p $(1)
	@cp $(S24_SORTER_RTL) $(S24_FORMAL) tb/formal/sorter_mask.sv tb/formal/sorter_mask.sby $(1)/
endef

# $(call s24_bank,SRC,MASK) copies the pipeline and sorter as the bank
# wires them, once with the mutated filter
define s24_bank
	$(call s24_pipelines,$(1),$(2))
	@cp $(S24_SORTER_RTL) tb/formal/probe_sort.v tb/formal/cost_mask.sv tb/formal/cost_mask.sby $(1)/
	@sed 's/^module probe_sort (/module probe_sort_mutant (/' tb/formal/probe_sort.v > $(1)/probe_sort_mutant.v
	$(call edit,$(1)/probe_sort_mutant.v,hme_probe_pipe #,hme_probe_pipe_mutant #)
endef

.PHONY: prove-survivor-24 prove-survivor-24-negative

# Both halves run side by side, each on one solver thread once its base
# case is done. A run that reaches the time limit fails.
S24_LIMIT       ?= 900

prove-survivor-24:
	$(call s24_pipelines,$(SURVIVORS)/24/pipeline,$(S24_HELD))
	$(call s24_sorters,$(SURVIVORS)/24/sorter)
	@( cd $(SURVIVORS)/24/pipeline && timeout $(S24_LIMIT) sby -f probe_mask.sby prove > sby.log 2>&1 ) & \
	 ( cd $(SURVIVORS)/24/sorter && timeout $(S24_LIMIT) sby -f sorter_mask.sby prove > sby.log 2>&1 ); \
	 wait; tail -1 $(SURVIVORS)/24/pipeline/sby.log; tail -1 $(SURVIVORS)/24/sorter/sby.log
	$(call formal_proved,$(SURVIVORS)/24/pipeline)
	$(call formal_proved,$(SURVIVORS)/24/sorter)

# Negative runs: the same bit held at 0 clears bit 6 of a kept way's cost.
# A bounded search of the bank's pipeline and sorter must reach a
# difference at the result port, one of the pipeline pair must reach the
# candidate bus, and one of the sorter pair, allowed that difference in a
# kept way, must reach the result port.
prove-survivor-24-negative:
	$(call s24_bank,$(SURVIVORS)/24_negative/bank,$(S24_CLEARED))
	$(call s24_pipelines,$(SURVIVORS)/24_negative/pipeline,$(S24_CLEARED))
	$(call s24_sorters,$(SURVIVORS)/24_negative/sorter)
	$(call formal_solve,$(SURVIVORS)/24_negative/bank,cost_mask.sby)
	$(call formal_solve,$(SURVIVORS)/24_negative/pipeline,probe_mask.sby negative)
	$(call formal_solve,$(SURVIVORS)/24_negative/sorter,sorter_mask.sby negative)
	$(call formal_refuted,$(SURVIVORS)/24_negative/bank)
	$(call formal_refuted,$(SURVIVORS)/24_negative/pipeline)
	$(call formal_refuted,$(SURVIVORS)/24_negative/sorter)

# ----------------------------------------------------------------------------
# Survivor 94: pointer step of a result slice with neither beat nor pop
# ----------------------------------------------------------------------------
# The mutant holds bit 1 of 'pointer + 2'd1' at 0 in the next state formed
# for no beat and no pop (state_idle) of bank 0's slice. That state holds
# two steps, of the read and of the write pointer, and the draw names only
# the adder, so each is proved alone.
S94_RTL          = rtl/hme_result_slice.v rtl/hme_clock_gate.v

# $(call s94_copies,SRC,STATE,STEP) writes the slice with STEP (read or
# write) mutated in STATE
define s94_copies
	@rm -rf $(1) && mkdir -p $(1)
	@cp $(S94_RTL) $(1)/
	@python3 tb/formal/slice_mutant.py --state $(2) --step $(3) rtl/hme_result_slice.v \
	  > $(1)/hme_result_slice_mutant.v
endef

S94_GOLDEN       = hme_result_slice.v hme_clock_gate.v
S94_MUTANT       = hme_result_slice_mutant.v hme_clock_gate.v

# $(call s94_prove,NAME,STATE,STEP) checks both directions
define s94_prove
	$(call s94_copies,$(SURVIVORS)/$(1)/src,$(2),$(3))
	$(call survivor_check,$(SURVIVORS)/$(1)/forward,hme_result_slice,hme_result_slice_mutant,reset_n=0,none,$(addprefix $(SURVIVORS)/$(1)/src/,$(S94_GOLDEN)),$(addprefix $(SURVIVORS)/$(1)/src/,$(S94_MUTANT)))
	$(call survivor_check,$(SURVIVORS)/$(1)/backward,hme_result_slice_mutant,hme_result_slice,reset_n=0,none,$(addprefix $(SURVIVORS)/$(1)/src/,$(S94_MUTANT)),$(addprefix $(SURVIVORS)/$(1)/src/,$(S94_GOLDEN)))
endef

.PHONY: prove-survivor-94 prove-survivor-94-negative

prove-survivor-94:
	$(call s94_prove,94_read,state_idle,read)
	$(call s94_prove,94_write,state_idle,write)
	$(call survivor_equal,$(SURVIVORS)/94_read/forward)
	$(call survivor_equal,$(SURVIVORS)/94_read/backward)
	$(call survivor_equal,$(SURVIVORS)/94_write/forward)
	$(call survivor_equal,$(SURVIVORS)/94_write/backward)

# Negative run: the same read step mutated where the output is taken, so the
# buffer is read, and the checker must show a difference.
prove-survivor-94-negative:
	$(call s94_copies,$(SURVIVORS)/94_negative/src,state_taken,read)
	$(call survivor_check,$(SURVIVORS)/94_negative/forward,hme_result_slice,hme_result_slice_mutant,reset_n=0,none,$(addprefix $(SURVIVORS)/94_negative/src/,$(S94_GOLDEN)),$(addprefix $(SURVIVORS)/94_negative/src/,$(S94_MUTANT)))
	$(call survivor_differs,$(SURVIVORS)/94_negative/forward)
