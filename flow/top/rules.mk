# ============================================================================
# rules.mk   Top layout from floorplan to detailed placement
# ============================================================================

.PHONY: bank-views-top floorplan-top place-top

# ----------------------------------------------------------------------------
# Bank views
# ----------------------------------------------------------------------------
# The routed bank's views are used once they exist, as they stand: the top
# stages rerun when their content changes, but never rebuild them, which is
# the bank's own target (views-bank). Until they exist the top takes an
# abstract and a slow-corner model of the placed bank.
ROUTED_VIEWS   = $(BANK)/views
PLACED_VIEWS   = $(TOP)/bank_views
ifeq ($(words $(wildcard $(ROUTED_VIEWS)/hme_bank.lef $(ROUTED_VIEWS)/hme_bank_ss.lib)),2)
BANK_LEF       = $(ROUTED_VIEWS)/hme_bank.lef
BANK_LIB       = $(ROUTED_VIEWS)/hme_bank_ss.lib
BANK_VIEW_DEPS =
else
BANK_LEF       = $(PLACED_VIEWS)/hme_bank.lef
BANK_LIB       = $(PLACED_VIEWS)/hme_bank_ss.lib
BANK_VIEW_DEPS = $(BANK_LEF) $(BANK_LIB)
endif

bank-views-top: $(TOP)/bank_views.stamp

# Content of the views in use, rewritten only when it changes
$(TOP)/bank_views.stamp: $(BANK_VIEW_DEPS) FORCE
	@mkdir -p $(@D)
	@sha256sum $(BANK_LEF) $(BANK_LIB) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The model is timed without input drivers, whose delay the top's own
# cells replace.
$(PLACED_VIEWS)/hme_bank.sdc: $(BANK_SDC)
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

$(PLACED_VIEWS)/%: level_env = DESIGN=hme_bank SDC_FILE='$(CURDIR)/$(PLACED_VIEWS)/hme_bank.sdc' \
                               BANK_DB='$(CURDIR)/$(BANK)/3_3_dplace.odb'

$(PLACED_VIEWS)/views.stamp: flow/top/bank_views.tcl flow/common/stage.tcl flow/bank/settings.tcl \
                             $(BANK)/3_3_dplace.odb $(PLACED_VIEWS)/hme_bank.sdc $(MACRO_LIB) \
                             tools/tools.mk flow/settings.mk FORCE
	$(update_stamp)

$(PLACED_VIEWS)/hme_bank.lef $(PLACED_VIEWS)/hme_bank_ss.lib &: $(PLACED_VIEWS)/views.stamp
	$(call layout,flow/top/bank_views.tcl,$(PLACED_VIEWS),bank_views)

# ----------------------------------------------------------------------------
# Top layout
# ----------------------------------------------------------------------------
# The banks are the top's macros, so their views join those of the memory.
$(TOP)/%: level_env = DESIGN=hme_top SDC_FILE='$(CURDIR)/$(TOP_SDC)' \
                      NETLIST='$(CURDIR)/$(TOP)/synth/hme_top.v' \
                      MACRO_LEF='$(MACRO_LEF) $(CURDIR)/$(BANK_LEF)' \
                      MACRO_LIB='$(CURDIR)/$(MACRO_LIB) $(CURDIR)/$(BANK_LIB)'

TOP_COMMON     = flow/common/stage.tcl flow/common/supplies.tcl \
                 flow/top/settings.tcl $(TOP_SDC) \
                 $(wildcard $(PNR_HOOKS)/*.tcl) \
                 $(MACRO_LIB) $(TOP)/bank_views.stamp tools/tools.mk flow/settings.mk

# $(call top_stage,STAGE,SCRIPT,PREVIOUS)
define top_stage
$(TOP)/$(1).stamp: flow/top/$(2).tcl $(TOP_COMMON) $(3) FORCE
	$$(update_stamp)

$(TOP)/$(1).odb: $(TOP)/$(1).stamp
	$$(call layout,flow/top/$(2).tcl,$(TOP),$(1))
endef

$(eval $(call top_stage,2_1_floorplan,floorplan,$(TOP)/synth/hme_top.v))
$(eval $(call top_stage,2_2_banks,banks,$(TOP)/2_1_floorplan.odb))
$(eval $(call top_stage,2_3_taps,taps,$(TOP)/2_2_banks.odb))
$(eval $(call top_stage,2_4_pdn,pdn,$(TOP)/2_3_taps.odb))
$(eval $(call top_stage,2_5_pins,pins,$(TOP)/2_4_pdn.odb))
$(eval $(call top_stage,2_6_scan,scan,$(TOP)/2_5_pins.odb flow/common/scan.tcl))
$(eval $(call top_stage,2_7_anchors,anchors,$(TOP)/2_6_scan.odb))
$(eval $(call top_stage,3_1_gplace,global_place,$(TOP)/2_7_anchors.odb))
$(eval $(call top_stage,3_2_resize,resize,$(TOP)/3_1_gplace.odb))
$(eval $(call top_stage,3_3_dplace,detail_place,$(TOP)/3_2_resize.odb flow/common/report.tcl))

floorplan-top: $(TOP)/2_7_anchors.odb
place-top: $(TOP)/3_3_dplace.odb $(TOP)/3_3_dplace.png

# Picture of the placed top, drawn by OpenROAD from the DEF
$(TOP)/%.png: $(TOP)/%.odb flow/top/picture.tcl
	@echo "picture: $*"
	@QT_QPA_PLATFORM=offscreen LEFS='$(TECH_LEF) $(CELL_LEFS) $(BANK_LEF)' \
	  DEF='$(TOP)/$*.def' IMAGE='$@' \
	  $(OPENROAD) -no_init -exit flow/top/picture.tcl > $(TOP)/logs/$*.png.log 2>&1
