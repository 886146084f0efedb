# ============================================================================
# views.mk   Hand-off views of the top and the hand-off folder
# ============================================================================

.PHONY: views-top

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
VIEW_TAGS      = ss tt ff
TOP_MODES      = $(patsubst constraints/hme_top.%.sdc,%,$(wildcard constraints/hme_top.*.sdc))
BANK_TIMING    = $(foreach tag,$(VIEW_TAGS),$(ROUTED_VIEWS)/hme_bank_$(tag).lib)

TOP_VIEW_FILES = $(TOP_VIEWS)/hme_top.lef $(TOP_VIEWS)/hme_top.v \
                 $(foreach tag,$(VIEW_TAGS),$(TOP_VIEWS)/hme_top_$(tag).lib $(TOP_VIEWS)/hme_top_$(tag).spef) \
                 $(foreach mode,$(TOP_MODES),$(TOP_VIEWS)/hme_top.$(mode).sdc)

views-top: $(TOP_VIEW_FILES)

# ----------------------------------------------------------------------------
# Input content
# ----------------------------------------------------------------------------
.PRECIOUS: $(TOP_VIEWS)/%.stamp
$(TOP_VIEWS)/database.stamp: FORCE
	$(call stamp_files,$(TOP_DB))

$(TOP_VIEWS)/timing.stamp: $(MACRO_LIB) FORCE
	$(call stamp_files,$(TOP_DB) $(BANK_TIMING) $(MACRO_LIB))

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
