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
                      MACRO_LIB='$(abspath $(MACRO_LIB)) $(abspath $(BANK_LIB))' \
                      MEMORY_LIB='$(abspath $(MACRO_LIB))' \
                      SLOW_BANK_LIB='$(abspath $(BANK_LIB))' \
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

ROUTE_COMMON   = $(TOP)/bank_routed.stamp flow/top/corners.tcl flow/top/extract.tcl

$(eval $(call top_stage,3_4_chains,scan_chains,$(TOP)/3_3_dplace.odb flow/common/scan.tcl $(TOP)/bank_routed.stamp))
$(eval $(call top_stage,4_1_cts,clock_tree,$(TOP)/3_4_chains.odb $(ROUTE_COMMON) \
                                             flow/top/clock_report.tcl flow/common/report.tcl))
$(eval $(call top_stage,4_2_repair,cts_repair,$(TOP)/4_1_cts.odb $(ROUTE_COMMON) flow/common/report.tcl))
$(eval $(call top_stage,4_3_straps,low_straps,$(TOP)/4_2_repair.odb))
$(eval $(call top_stage,5_1_grt,global_route,$(TOP)/4_3_straps.odb $(ROUTE_COMMON) flow/common/report.tcl))
$(eval $(call top_stage,5_2_route,detail_route,$(TOP)/5_1_grt.odb $(ROUTE_COMMON) flow/common/report.tcl))
$(eval $(call top_stage,5_3_eco,eco,$(TOP)/5_2_route.odb $(ROUTE_COMMON) flow/common/report.tcl \
                                     flow/top/eco_route.tcl))
$(eval $(call top_stage,5_4_hold,port_hold,$(TOP)/5_3_eco.odb $(ROUTE_COMMON) flow/common/report.tcl \
                                           flow/top/eco_route.tcl))
$(eval $(call top_stage,5_5_setup,port_setup,$(TOP)/5_4_hold.odb $(ROUTE_COMMON) flow/common/report.tcl \
                                             flow/top/eco_route.tcl))
$(eval $(call top_stage,5_6_balance,port_balance,$(TOP)/5_5_setup.odb $(ROUTE_COMMON) flow/common/report.tcl \
                                                 flow/top/eco_route.tcl))
$(eval $(call top_stage,6_1_fill,fill,$(TOP)/5_6_balance.odb))
$(eval $(call top_stage,6_2_final,final,$(TOP)/6_1_fill.odb $(ROUTE_COMMON) \
                                        flow/top/clock_report.tcl flow/common/report.tcl))
$(TOP)/final/hme_top.def $(TOP)/final/hme_top.v: $(TOP)/6_2_final.odb ;

# Final timing at each corner alone, as sign-off times it
.PRECIOUS: $(TOP)/6_3_%.stamp
CORNER_REPORTS = $(TOP)/reports/6_3_slow.summary $(TOP)/reports/6_3_fast.summary

$(TOP)/6_3_%.stamp: flow/top/corner_report.tcl $(TOP_COMMON) $(TOP)/6_2_final.odb $(ROUTE_COMMON) \
                    flow/common/report.tcl FORCE
	$(update_stamp)

$(TOP)/reports/6_3_%.summary: $(TOP)/6_3_%.stamp
	$(call layout,flow/top/corner_report.tcl,$(TOP),6_3_$*)

# The GDS takes the bank's own, whose memory cells are empty.
$(TOP)/final/hme_top.gds: level_env = DESIGN=hme_top BANK_GDS='$(CURDIR)/$(BANK_GDS)'
$(TOP)/final/hme_top.gds: $(TOP)/6_2_final.odb $(TOP)/bank_routed.stamp flow/top/gds.tcl \
                          tools/hooks/write_gds.tcl flow/top/settings.tcl
	$(call layout,flow/top/gds.tcl,$(TOP),gds)

route-top: $(TOP)/final/hme_top.def $(TOP)/6_2_final.png $(CORNER_REPORTS)
gds-top: $(TOP)/final/hme_top.gds

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------
# Both final netlists are timed as one design in each mode at each corner,
# one session apiece, with every bank copy on the bank's own parasitics.
# Each SPEF is first checked against the netlist that it annotates, since a
# file from another run of the bank would leave its new nets without wires.
FLAT            = $(BUILD)/flat
FLAT_MODES      = func shift
FLAT_CORNERS    = slow fast
FLAT_STAGES     = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),flat_$(mode)_$(corner)))
FLAT_SUMMARIES  = $(foreach stage,$(FLAT_STAGES),$(FLAT)/reports/$(stage).summary)
TOP_NETLIST     = $(TOP)/final/hme_top.v
TOP_SPEF        = $(TOP)/6_2_final.spef
BANK_NETLIST    = $(BANK)/final/hme_bank.v
BANK_SPEF_SLOW ?= $(ROUTED_VIEWS)/hme_bank_ss.spef
BANK_SPEF_FAST ?= $(ROUTED_VIEWS)/hme_bank_ff.spef
bank_spef_slow  = $(BANK_SPEF_SLOW)
bank_spef_fast  = $(BANK_SPEF_FAST)

.PHONY: flat-top flat-negative
flat-top: $(FLAT_SUMMARIES)
	python3 scripts/flat_summary.py --output $(FLAT)/flat_timing.summary $(FLAT_SUMMARIES)

# Content of the final files of both levels, rewritten only when it
# changes. They are read as they stand and never rebuilt from here, which is
# the levels' own targets (route-top, route-bank, views-bank).
.PRECIOUS: $(FLAT)/inputs_%.stamp $(FLAT)/reports/spef_%.match
$(FLAT)/inputs_%.stamp: FORCE
	@mkdir -p $(@D)
	@sha256sum $(TOP_NETLIST) $(TOP_SPEF) $(BANK_NETLIST) $(bank_spef_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLAT)/reports/spef_%.match: $(FLAT)/inputs_%.stamp scripts/spef_match.py
	@mkdir -p $(@D)
	@echo "parasitics against netlists: $*"
	@{ python3 scripts/spef_match.py $(TOP_NETLIST) $(TOP_SPEF) && \
	   python3 scripts/spef_match.py $(BANK_NETLIST) $(bank_spef_$*); } > $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@

# $(call flat_session,MODE,CORNER)
define flat_session
$(FLAT)/reports/flat_$(1)_$(2).summary: level_env = DESIGN=hme_top MODE=$(1) CORNER=$(2) \
    SDC_FILE='$(CURDIR)/constraints/hme_top.$(1).sdc' \
    TOP_NETLIST='$(CURDIR)/$(TOP_NETLIST)' TOP_SPEF='$(CURDIR)/$(TOP_SPEF)' \
    BANK_NETLIST='$(CURDIR)/$(BANK_NETLIST)' BANK_SPEF='$(CURDIR)/$(bank_spef_$(2))'
$(FLAT)/reports/flat_$(1)_$(2).summary: flow/top/flat_clock.tcl flow/common/stage.tcl flow/common/report.tcl \
    flow/top/settings.tcl constraints/hme_top.$(1).sdc $(MACRO_LIB) $(FLAT)/reports/spef_$(2).match
	$$(call layout,flow/top/flat_clock.tcl,$(FLAT),flat_$(1)_$(2))
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_session,$(mode),$(corner)))))

# Each check must fail on a bad input: a bank SPEF with one net renamed, a
# session whose bank SPEF lacks one net, and a summary with too much skew.
FLAT_NEGATIVE   = $(FLAT)/negative
flat-negative: $(FLAT)/reports/flat_func_slow.summary
	@mkdir -p $(FLAT_NEGATIVE)
	sed '0,/^\*1 \(\S*\)$$/s//*1 \1_renamed/' $(BANK_SPEF_SLOW) > $(FLAT_NEGATIVE)/renamed.spef
	! python3 scripts/spef_match.py $(BANK_NETLIST) $(FLAT_NEGATIVE)/renamed.spef > $(FLAT_NEGATIVE)/renamed.txt
	grep -E "^FAIL  spef_nets_in_netlist .*_renamed" $(FLAT_NEGATIVE)/renamed.txt
	awk '/^\*D_NET \*1 /{skip = 1} !skip; /^\*END/{skip = 0}' $(BANK_SPEF_SLOW) > $(FLAT_NEGATIVE)/missing.spef
	! $(MAKE) --no-print-directory flat-session-missing
	grep "loaded drivers without parasitics" $(FLAT_NEGATIVE)/logs/flat_missing.log
	sed 's/^skew_ps .*/skew_ps                130.0/' $(FLAT)/reports/flat_func_slow.summary \
	  > $(FLAT_NEGATIVE)/skew.summary
	! python3 scripts/flat_summary.py --output $(FLAT_NEGATIVE)/skew.table $(FLAT_NEGATIVE)/skew.summary
	grep -E "^FAIL  skew func SS" $(FLAT_NEGATIVE)/skew.table
	@echo "flat-negative: every check failed on its bad input"

.PHONY: flat-session-missing
flat-session-missing: level_env = DESIGN=hme_top MODE=func CORNER=slow \
    SDC_FILE='$(CURDIR)/constraints/hme_top.func.sdc' \
    TOP_NETLIST='$(CURDIR)/$(TOP_NETLIST)' TOP_SPEF='$(CURDIR)/$(TOP_SPEF)' \
    BANK_NETLIST='$(CURDIR)/$(BANK_NETLIST)' BANK_SPEF='$(CURDIR)/$(FLAT_NEGATIVE)/missing.spef'
flat-session-missing:
	$(call layout,flow/top/flat_clock.tcl,$(FLAT_NEGATIVE),flat_missing)

# ----------------------------------------------------------------------------
# Layout figures
# ----------------------------------------------------------------------------
# SLVT share, bank utilization, channel widths and instance count, read
# from the DEFs of both levels as they stand
FIGURES         = $(BUILD)/figures
FIGURE_LEFS     = $(CELL_LEFS) $(MACRO_LEF) $(BANK_LEF)
figure_inputs   = --bank-placed $(BANK)/3_3_dplace.def --bank $(BANK)/final/hme_bank.def --top $(1)

.PHONY: figures figures-negative
figures:
	@mkdir -p $(FIGURES)
	python3 scripts/figures.py $(call figure_inputs,$(TOP)/final/hme_top.def) \
	  --output $(FIGURES)/figures.txt $(FIGURE_LEFS)

# The check must fail on a top whose bank 1 is moved 9.2 um east, which
# leaves a 20 um channel, and on a DEF that ends early.
FIGURES_NEGATIVE = $(FIGURES)/negative
figures-negative:
	@mkdir -p $(FIGURES_NEGATIVE)
	awk '$$2 == "u_bank1" && $$3 == "hme_bank" { $$7 += 9200 } 1' $(TOP)/final/hme_top.def \
	  > $(FIGURES_NEGATIVE)/moved.def
	! python3 scripts/figures.py $(call figure_inputs,$(FIGURES_NEGATIVE)/moved.def) \
	  --output $(FIGURES_NEGATIVE)/moved.txt $(FIGURE_LEFS)
	grep -E "^Channel width +u_bank0-u_bank1 +20.00 um .*FAIL" $(FIGURES_NEGATIVE)/moved.txt
	head -c 5000000 $(TOP)/final/hme_top.def > $(FIGURES_NEGATIVE)/truncated.def
	! python3 scripts/figures.py $(call figure_inputs,$(FIGURES_NEGATIVE)/truncated.def) \
	  --output $(FIGURES_NEGATIVE)/truncated.txt $(FIGURE_LEFS)
	grep -E "^Inputs read .*FAIL" $(FIGURES_NEGATIVE)/truncated.txt
	@echo "figures-negative: the check failed on both bad inputs"

# Small picture of the routed top for the README, 900 pixels wide
runs/hme_top_layout.png: $(TOP)/6_2_final.odb flow/top/picture.tcl
	@echo "picture: $@"
	@QT_QPA_PLATFORM=offscreen LEFS='$(TECH_LEF) $(CELL_LEFS) $(BANK_LEF)' \
	  DEF='$(TOP)/6_2_final.def' IMAGE='$@' RESOLUTION=0.58 \
	  $(OPENROAD) -no_init -exit flow/top/picture.tcl > $(TOP)/logs/readme.png.log 2>&1

# Picture of the placed top, drawn by OpenROAD from the DEF
$(TOP)/%.png: $(TOP)/%.odb flow/top/picture.tcl
	@echo "picture: $*"
	@QT_QPA_PLATFORM=offscreen LEFS='$(TECH_LEF) $(CELL_LEFS) $(BANK_LEF)' \
	  DEF='$(TOP)/$*.def' IMAGE='$@' \
	  $(OPENROAD) -no_init -exit flow/top/picture.tcl > $(TOP)/logs/$*.png.log 2>&1
