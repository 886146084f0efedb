# ============================================================================
# views.mk   Hand-off views of the top and the hand-off folder
# ============================================================================

.PHONY: views-top views-top-check views-top-negative handoff handoff-negative

# The views are written from the final databases of both levels as they
# stand. The layouts are the levels' own targets (route-top, gds-top,
# route-bank, views-bank, gds-bank), which are never rebuilt from here. A
# view is written again when the content of its inputs changes.
# $(call stamp_files,FILES,VALUES)
define stamp_files
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new || { rm -f $@.new; echo "missing input of $@"; exit 1; }
	@echo '$(2)' | sha256sum >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

TOP_VIEWS      = $(TOP)/views
TOP_DB         = $(TOP)/6_2_final.odb
BANK_DB        = $(BANK)/6_2_final.odb
VIEW_TAGS      = ss tt ff
TOP_MODES      = $(patsubst constraints/hme_top.%.sdc,%,$(wildcard constraints/hme_top.*.sdc))
BANK_MODES     = $(patsubst constraints/hme_bank.%.sdc,%,$(wildcard constraints/hme_bank.*.sdc))
BANK_TIMING    = $(foreach tag,$(VIEW_TAGS),$(ROUTED_VIEWS)/hme_bank_$(tag).lib)

TOP_VIEW_FILES = $(TOP_VIEWS)/hme_top.lef $(TOP_VIEWS)/hme_top.v \
                 $(foreach tag,$(VIEW_TAGS),$(TOP_VIEWS)/hme_top_$(tag).lib $(TOP_VIEWS)/hme_top_$(tag).spef) \
                 $(foreach mode,$(TOP_MODES),$(TOP_VIEWS)/hme_top.$(mode).sdc)
BANK_MODE_SDCS = $(foreach mode,$(BANK_MODES),$(ROUTED_VIEWS)/hme_bank.$(mode).sdc)

views-top: $(TOP_VIEW_FILES)

# ----------------------------------------------------------------------------
# Input content
# ----------------------------------------------------------------------------
.PRECIOUS: $(TOP_VIEWS)/%.stamp $(ROUTED_VIEWS)/modes.stamp
$(TOP_VIEWS)/database.stamp: FORCE
	$(call stamp_files,$(TOP_DB))

$(TOP_VIEWS)/timing.stamp: $(MACRO_LIB) FORCE
	$(call stamp_files,$(TOP_DB) $(BANK_TIMING) $(MACRO_LIB))

$(TOP_VIEWS)/flow_timing.stamp: $(MACRO_LIB) FORCE
	$(call stamp_files,$(TOP_DB) $(TOP)/6_2_final.spef $(BANK_TIMING) $(MACRO_LIB),$(SAMPLE_PORTS))

$(ROUTED_VIEWS)/modes.stamp: $(MACRO_LIB) FORCE
	$(call stamp_files,$(BANK_DB) $(ROUTED_VIEWS)/hme_bank_ss.spef $(MACRO_LIB))

# ----------------------------------------------------------------------------
# Abstract and netlist
# ----------------------------------------------------------------------------
$(TOP_VIEWS)/hme_top.lef $(TOP_VIEWS)/hme_top.v &: $(TOP_VIEWS)/database.stamp flow/top/abstract.tcl \
                                                  flow/top/settings.tcl flow/common/stage.tcl
	@mkdir -p $(@D)
	$(call layout,flow/top/abstract.tcl,$(TOP),views_lef)

# ----------------------------------------------------------------------------
# Timing views and parasitics by corner
# ----------------------------------------------------------------------------
# As for the bank, each corner is written from constraints that leave the
# inputs undriven, so that the chip's own drivers are not counted twice.
$(TOP_VIEWS)/hme_top.sdc: $(TOP_SDC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

top_view_libs  = MEMORY_LIB='$(abspath $(MACRO_LIB))' \
                 SLOW_BANK_LIB='$(abspath $(ROUTED_VIEWS)/hme_bank_ss.lib)' \
                 TYPICAL_BANK_LIB='$(abspath $(ROUTED_VIEWS)/hme_bank_tt.lib)' \
                 FAST_BANK_LIB='$(abspath $(ROUTED_VIEWS)/hme_bank_ff.lib)'

$(TOP_VIEWS)/hme_top_%.lib $(TOP_VIEWS)/hme_top_%.spef: level_env = DESIGN=hme_top VIEW_TAG=$* \
    VIEW_CORNER=$(view_corner_$*) SDC_FILE='$(CURDIR)/$(TOP_VIEWS)/hme_top.sdc' $(top_view_libs)
$(TOP_VIEWS)/hme_top_%.lib $(TOP_VIEWS)/hme_top_%.spef: $(TOP_VIEWS)/timing.stamp $(TOP_VIEWS)/hme_top.sdc \
                                                        flow/top/views.tcl flow/top/settings.tcl \
                                                        flow/common/stage.tcl
	$(call layout,flow/top/views.tcl,$(TOP),views_$*)

# ----------------------------------------------------------------------------
# Constraints by mode
# ----------------------------------------------------------------------------
# The mode's own constraints are read on the routed database with the slow
# corner's parasitics and written out whole, with the register that the
# port budgets count from named.
$(TOP_VIEWS)/hme_top.%.sdc: level_env = DESIGN=hme_top VIEW_DB='$(CURDIR)/$(TOP_DB)' \
    VIEW_SPEF='$(CURDIR)/$(TOP_VIEWS)/hme_top_ss.spef' MODE_SDC='$(CURDIR)/constraints/hme_top.$*.sdc' \
    VIEW_SDC='$(CURDIR)/$@' VIEW_MACRO_LIBS='$(abspath $(MACRO_LIB) $(ROUTED_VIEWS)/hme_bank_ss.lib)'
$(TOP_VIEWS)/hme_top.%.sdc: constraints/hme_top.%.sdc $(TOP_VIEWS)/hme_top_ss.spef flow/common/mode_sdc.tcl
	$(call layout,flow/common/mode_sdc.tcl,$(TOP),views_$*_sdc)

$(ROUTED_VIEWS)/hme_bank.%.sdc: level_env = DESIGN=hme_bank VIEW_DB='$(CURDIR)/$(BANK_DB)' \
    VIEW_SPEF='$(CURDIR)/$(ROUTED_VIEWS)/hme_bank_ss.spef' MODE_SDC='$(CURDIR)/constraints/hme_bank.$*.sdc' \
    VIEW_SDC='$(CURDIR)/$@' VIEW_MACRO_LIBS='$(abspath $(MACRO_LIB))'
$(ROUTED_VIEWS)/hme_bank.%.sdc: constraints/hme_bank.%.sdc $(ROUTED_VIEWS)/modes.stamp flow/common/mode_sdc.tcl
	$(call layout,flow/common/mode_sdc.tcl,$(BANK),views_$*_sdc)

# ----------------------------------------------------------------------------
# Read-back
# ----------------------------------------------------------------------------
# The flow's own timing of a sample of input ports at the slow and fast
# corners, each alone, against the setup and hold arcs of the views. The
# sample takes both ends of every bus and a control bit of each interface.
SAMPLE_PORTS   = recon_valid recon_last recon_data[0] recon_data[511] recon_x[4] \
                 probe_valid probe_start probe_hash[0] probe_hash[247] probe_lane_valid[3] probe_tag[7] \
                 result_ready[0] result_ready[7] ref_in_valid ref_in_data[0] ref_in_data[511] \
                 ring_in_valid ring_in_data[0] ring_in_data[24] ring_in_data[47]
CHECK_CORNERS  = ss ff
PORT_REPORTS   = $(foreach tag,$(CHECK_CORNERS),$(TOP)/reports/views_ports_$(tag).json)

$(TOP)/reports/views_ports_%.json: level_env = DESIGN=hme_top VIEW_CORNER=$(view_corner_$*) \
    SDC_FILE='$(CURDIR)/$(TOP_SDC)' SAMPLE_PORTS='$(SAMPLE_PORTS)' $(top_view_libs)
$(TOP)/reports/views_ports_%.json: $(TOP_VIEWS)/flow_timing.stamp $(TOP_SDC) flow/top/port_report.tcl \
                                   flow/top/corners.tcl flow/top/settings.tcl flow/common/stage.tcl
	$(call layout,flow/top/port_report.tcl,$(TOP),views_ports_$*)

view_check_inputs = --notes doc/integration.rst --netlist $(TOP_VIEWS)/hme_top.v \
                    $(foreach tag,$(CHECK_CORNERS),--timing $(TOP_VIEWS)/hme_top_$(tag).lib $(TOP)/reports/views_ports_$(tag).json)

views-top-check: $(TOP_VIEW_FILES) $(PORT_REPORTS)
	python3 scripts/spef_match.py $(TOP_VIEWS)/hme_top.v $(TOP_VIEWS)/hme_top_ss.spef > $(TOP_VIEWS)/spef_match.txt \
	  || { cat $(TOP_VIEWS)/spef_match.txt; exit 1; }
	python3 scripts/views_check.py --lef $(TOP_VIEWS)/hme_top.lef $(view_check_inputs) \
	  --output $(TOP_VIEWS)/check.txt

# The check must fail on an abstract with one pin moved to the south edge,
# and on one with a pin taken from M7 to M6.
VIEWS_NEGATIVE = $(TOP_VIEWS)/negative
views-top-negative: $(TOP_VIEW_FILES) $(PORT_REPORTS)
	@mkdir -p $(VIEWS_NEGATIVE)
	awk '/^  PIN recon_valid$$/ { pin = 1 } pin && /RECT/ { $$5 -= $$3; $$3 = 0 } /^  END recon_valid$$/ { pin = 0 } 1' \
	  $(TOP_VIEWS)/hme_top.lef > $(VIEWS_NEGATIVE)/edge.lef
	! python3 scripts/views_check.py --lef $(VIEWS_NEGATIVE)/edge.lef $(view_check_inputs) \
	  --output $(VIEWS_NEGATIVE)/edge.txt
	grep -E "^FAIL +pin +recon_valid +south M7" $(VIEWS_NEGATIVE)/edge.txt
	awk '/^  PIN probe_valid$$/ { pin = 1 } pin && /LAYER M7/ { sub(/M7/, "M6") } /^  END probe_valid$$/ { pin = 0 } 1' \
	  $(TOP_VIEWS)/hme_top.lef > $(VIEWS_NEGATIVE)/layer.lef
	! python3 scripts/views_check.py --lef $(VIEWS_NEGATIVE)/layer.lef $(view_check_inputs) \
	  --output $(VIEWS_NEGATIVE)/layer.txt
	grep -E "^FAIL +pin +probe_valid +south M6" $(VIEWS_NEGATIVE)/layer.txt
	@echo "views-top-negative: the check failed on both bad abstracts"

# ----------------------------------------------------------------------------
# Hand-off folder
# ----------------------------------------------------------------------------
# Every file of both levels is copied into one folder with a manifest of
# its size, checksum and the commit of the checkout. The files that the
# levels' own targets make must come from the final databases that the views
# here were written from: a GDS, the bank's abstract and its netlist must be
# newer than the database, as their rules judge, and the bank's timing views
# must carry its checksum in their stamps.
HANDOFF        = $(BUILD)/handoff
bank_handoff   = gds=$(BANK)/final/hme_bank.gds,newer lef=$(ROUTED_VIEWS)/hme_bank.lef,newer \
                 netlist=$(BANK)/final/hme_bank.v,newer \
                 $(foreach tag,$(VIEW_TAGS),liberty_$(tag)=$(ROUTED_VIEWS)/hme_bank_$(tag).lib,$(ROUTED_VIEWS)/hme_bank_$(tag).stamp \
                                            spef_$(tag)=$(ROUTED_VIEWS)/hme_bank_$(tag).spef,$(ROUTED_VIEWS)/hme_bank_$(tag).stamp) \
                 $(foreach mode,$(BANK_MODES),sdc_$(mode)=$(ROUTED_VIEWS)/hme_bank.$(mode).sdc)
top_handoff    = gds=$(TOP)/final/hme_top.gds,newer lef=$(TOP_VIEWS)/hme_top.lef netlist=$(TOP_VIEWS)/hme_top.v \
                 $(foreach tag,$(VIEW_TAGS),liberty_$(tag)=$(TOP_VIEWS)/hme_top_$(tag).lib \
                                            spef_$(tag)=$(TOP_VIEWS)/hme_top_$(tag).spef) \
                 $(foreach mode,$(TOP_MODES),sdc_$(mode)=$(TOP_VIEWS)/hme_top.$(mode).sdc)

handoff: views-top-check $(BANK_MODE_SDCS)
	python3 scripts/handoff.py --output $(HANDOFF) \
	  --level hme_bank $(BANK_DB) $(bank_handoff) \
	  --level hme_top $(TOP_DB) $(top_handoff)

# The hand-off must fail on a bank view whose stamp names another database
# and on a GDS older than its database.
HANDOFF_NEGATIVE = $(BUILD)/handoff_negative
handoff-negative: $(TOP_VIEWS)/hme_top.lef
	@mkdir -p $(HANDOFF_NEGATIVE)
	sed 's/^[0-9a-f]*\(  .*6_2_final.odb\)$$/$(shell printf '0%.0s' $$(seq 64))\1/' $(ROUTED_VIEWS)/hme_bank_ss.stamp \
	  > $(HANDOFF_NEGATIVE)/other.stamp
	touch -d '2000-01-01' $(HANDOFF_NEGATIVE)/old.gds
	! python3 scripts/handoff.py --output $(HANDOFF_NEGATIVE)/out \
	  --level hme_bank $(BANK_DB) liberty_ss=$(ROUTED_VIEWS)/hme_bank_ss.lib,$(HANDOFF_NEGATIVE)/other.stamp \
	  --level hme_top $(TOP_DB) gds=$(HANDOFF_NEGATIVE)/old.gds,newer lef=$(TOP_VIEWS)/hme_top.lef \
	  > $(HANDOFF_NEGATIVE)/result.txt
	grep -E "^FAIL  hme_bank: liberty_ss .* was not made from" $(HANDOFF_NEGATIVE)/result.txt
	grep -E "^FAIL  hme_top: gds .* is older than" $(HANDOFF_NEGATIVE)/result.txt
	@echo "handoff-negative: the hand-off failed on both bad inputs"
