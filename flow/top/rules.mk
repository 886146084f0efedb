# ============================================================================
# rules.mk   Top layout from floorplan to GDS
# ============================================================================

.PHONY: bank-views-top floorplan-top place-top route-top gds-top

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
                      MACRO_LIB='$(CURDIR)/$(MACRO_LIB) $(CURDIR)/$(BANK_LIB)' \
                      MEMORY_LIB='$(CURDIR)/$(MACRO_LIB)' \
                      SLOW_BANK_LIB='$(CURDIR)/$(BANK_LIB)' \
                      FAST_BANK_LIB='$(CURDIR)/$(BANK_LIB_FAST)' \
                      BANK_CHAINS='$(CURDIR)/$(BANK_CHAINS)' \
                      BANK_CLOCK='$(CURDIR)/$(BANK_CLOCK)'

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

# ----------------------------------------------------------------------------
# Top layout behind the placement
# ----------------------------------------------------------------------------
# The chains run through the bank chains that the bank's report lists. From
# the tree on, the top is timed at the slow and fast corners with the
# routed bank's views of each, and its tree is balanced against the
# insertion that the bank's clock report gives. These are the bank's own
# targets (views-bank, route-bank), which the top never rebuilds.
BANK_CHAINS    = $(BANK)/reports/3_4_chains.counts
BANK_CLOCK     = $(BANK)/reports/6_2_final.clock
BANK_LIB_FAST  = $(ROUTED_VIEWS)/hme_bank_ff.lib
BANK_GDS       = $(BANK)/final/hme_bank.gds
ROUTED_BANK    = $(BANK_CHAINS) $(BANK_CLOCK) $(BANK_LIB_FAST) $(BANK_GDS)

# Content of the routed bank's files, rewritten only when it changes
$(TOP)/bank_routed.stamp: FORCE
	@mkdir -p $(@D)
	@if [ -n '$(BANK_VIEW_DEPS)' ]; then \
	  echo "the top behind its placement needs the routed bank and its views (route-bank, views-bank, gds-bank)"; \
	  exit 1; fi
	@sha256sum $(ROUTED_BANK) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

ROUTE_COMMON   = $(TOP)/bank_routed.stamp flow/top/corners.tcl

$(eval $(call top_stage,3_4_chains,scan_chains,$(TOP)/3_3_dplace.odb flow/common/scan.tcl $(TOP)/bank_routed.stamp))
$(eval $(call top_stage,4_1_cts,clock_tree,$(TOP)/3_4_chains.odb $(ROUTE_COMMON) \
                                             flow/top/clock_report.tcl flow/common/report.tcl))
$(eval $(call top_stage,4_2_repair,cts_repair,$(TOP)/4_1_cts.odb $(ROUTE_COMMON) flow/common/report.tcl))
$(eval $(call top_stage,5_1_grt,global_route,$(TOP)/4_2_repair.odb $(ROUTE_COMMON) flow/common/report.tcl))
$(eval $(call top_stage,5_2_route,detail_route,$(TOP)/5_1_grt.odb $(ROUTE_COMMON) flow/common/report.tcl))
$(eval $(call top_stage,5_3_eco,eco,$(TOP)/5_2_route.odb $(ROUTE_COMMON) flow/common/report.tcl))
$(eval $(call top_stage,6_1_fill,fill,$(TOP)/5_3_eco.odb))
$(eval $(call top_stage,6_2_final,final,$(TOP)/6_1_fill.odb $(ROUTE_COMMON) \
                                        flow/top/clock_report.tcl flow/common/report.tcl))
$(TOP)/final/hme_top.def $(TOP)/final/hme_top.v: $(TOP)/6_2_final.odb ;

# The GDS takes the bank's own, whose memory cells are empty.
$(TOP)/final/hme_top.gds: level_env = DESIGN=hme_top BANK_GDS='$(CURDIR)/$(BANK_GDS)'
$(TOP)/final/hme_top.gds: $(TOP)/6_2_final.odb $(TOP)/bank_routed.stamp flow/top/gds.tcl \
                          tools/hooks/write_gds.tcl flow/top/settings.tcl
	$(call layout,flow/top/gds.tcl,$(TOP),gds)

route-top: $(TOP)/final/hme_top.def $(TOP)/6_2_final.png
gds-top: $(TOP)/final/hme_top.gds

# Flat clock skew and slack, the banks read from their own netlist and
# extracted wires
.PHONY: flat-top
flat-top: $(TOP)/reports/6_3_flat.clock

$(TOP)/reports/6_3_flat.clock: level_env = DESIGN=hme_top SDC_FILE='$(CURDIR)/$(TOP_SDC)' \
    MEMORY_LIB='$(CURDIR)/$(MACRO_LIB)' BANK_NETLIST='$(CURDIR)/$(BANK)/final/hme_bank.v' \
    BANK_SPEF_SLOW='$(CURDIR)/$(ROUTED_VIEWS)/hme_bank_ss.spef' \
    BANK_SPEF_FAST='$(CURDIR)/$(ROUTED_VIEWS)/hme_bank_ff.spef'
$(TOP)/reports/6_3_flat.clock: $(TOP)/6_2_final.odb $(TOP)/bank_routed.stamp flow/top/flat_clock.tcl \
                               flow/top/settings.tcl $(TOP_SDC)
	@if [ $(BANK)/final/hme_bank.v -nt $(ROUTED_VIEWS)/hme_bank_ss.spef ]; then \
	  echo "the bank's parasitics are older than its netlist (views-bank)"; exit 1; fi
	$(call layout,flow/top/flat_clock.tcl,$(TOP),6_3_flat)

# Picture of the placed top, drawn by OpenROAD from the DEF
$(TOP)/%.png: $(TOP)/%.odb flow/top/picture.tcl
	@echo "picture: $*"
	@QT_QPA_PLATFORM=offscreen LEFS='$(TECH_LEF) $(CELL_LEFS) $(BANK_LEF)' \
	  DEF='$(TOP)/$*.def' IMAGE='$@' \
	  $(OPENROAD) -no_init -exit flow/top/picture.tcl > $(TOP)/logs/$*.png.log 2>&1
