# ============================================================================
# Makefile   Synthesis and layout of the hash match engine
# ============================================================================

include tools/tools.mk
include flow/settings.mk

BUILD         ?= build
BANK          := $(BUILD)/hme_bank
TOP           := $(BUILD)/hme_top

# Every RTL file but the macro's simulation model, which the macro's
# Liberty view replaces in synthesis.
RTL_FILES      = $(sort $(filter-out rtl/macro/%,$(wildcard rtl/*.v rtl/*/*.v)))
# The bank reads only its own files, so that edits of the top leave it alone.
BANK_RTL      := $(shell python3 -c "import json;print(' '.join(json.load(open('designs/hme_bank.json'))['files']))")
TOP_RTL       ?= $(RTL_FILES)
BANK_SDC      ?= constraints/hme_bank.func.sdc
TOP_SDC       ?= constraints/hme_top.func.sdc

.PHONY: all synth-bank synth-top floorplan-bank place-bank route-bank views-bank gds-bank \
        clean-bank clean-top
all: place-bank synth-top

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stamp holds the hashes of a stage's inputs and is rewritten only when
# they change, so that a stage reruns on new content and never on a new date.
define update_stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@echo '$(stamp_values)' | sha256sum >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef
stamp_values = $(THREADS) $(WAYS) $(SYNTH_EFFORT) $(SYNTH_LEAK_PRICE)

FORCE:

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------
$(MACRO_LIB): $(MACRO_LIB_KIT) flow/common/macro_power_view.tcl
	@mkdir -p $(@D)
	tclsh flow/common/macro_power_view.tcl $< $@

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synth-bank: $(BANK)/synth/hme_bank.v
synth-top: $(TOP)/synth/hme_top.v

$(BANK)/synth/hme_bank.stamp: $(BANK_RTL) $(BANK_SDC) $(MACRO_LIB) $(SYNTH_SCRIPT) \
                       tools/tools.mk flow/settings.mk FORCE
	$(update_stamp)

$(BANK)/synth/hme_bank.v: $(BANK)/synth/hme_bank.stamp
	$(call synthesize,hme_bank,$(BANK_RTL),$(BANK_SDC),,WAYS=$(WAYS),$@)
	@tclsh flow/common/cell_count.tcl $@ hme_bank $(CELL_LEFS) $(MACRO_LEF) > $(BANK)/synth/reports/1_synth.counts
	@cat $(BANK)/synth/reports/1_synth.counts

$(TOP)/synth/hme_top.stamp: $(TOP_RTL) $(TOP_SDC) $(MACRO_LIB) $(SYNTH_SCRIPT) \
                      tools/tools.mk flow/settings.mk FORCE
	$(update_stamp)

$(TOP)/synth/hme_top.v: $(TOP)/synth/hme_top.stamp
	$(call synthesize,hme_top,$(TOP_RTL),$(TOP_SDC),hme_bank,,$@)
	@tclsh flow/common/cell_count.tcl $@ hme_top $(CELL_LEFS) $(MACRO_LEF) > $(TOP)/synth/reports/1_synth.counts
	@cat $(TOP)/synth/reports/1_synth.counts

# ----------------------------------------------------------------------------
# Bank layout
# ----------------------------------------------------------------------------
# Fast (FF, 0.77 V, 25 C) and typical (TT, 0.70 V, 0 C) twins of the slow
# libraries
FAST_LIBS      = $(subst _SS_,_FF_,$(SLOW_LIBS))
TYPICAL_LIBS   = $(subst _SS_,_TT_,$(SLOW_LIBS))
CELL_GDS       = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

layout_env = FLOW_DIR='$(CURDIR)/flow' PLATFORM_DIR='$(PLATFORM_DIR)' \
             THREADS='$(THREADS)' TECH_LEF='$(TECH_LEF)' \
             CELL_LEFS='$(CELL_LEFS)' MACRO_LEF='$(MACRO_LEF)' \
             SLOW_LIBS='$(SLOW_LIBS)' FAST_LIBS='$(FAST_LIBS)' \
             TYPICAL_LIBS='$(TYPICAL_LIBS)' MACRO_LIB='$(abspath $(MACRO_LIB))' \
             CELL_GDS='$(CELL_GDS)' \
             DONT_USE='$(DONT_USE)' $(level_env)

$(BANK)/%: level_env = DESIGN=hme_bank SDC_FILE='$(CURDIR)/$(BANK_SDC)' \
                       NETLIST='$(CURDIR)/$(BANK)/synth/hme_bank.v'

BANK_COMMON    = flow/common/stage.tcl flow/common/supplies.tcl \
                 flow/bank/settings.tcl $(BANK_SDC) \
                 $(wildcard $(PNR_HOOKS)/*.tcl) \
                 $(MACRO_LIB) tools/tools.mk flow/settings.mk

# $(call bank_stage,STAGE,SCRIPT,PREVIOUS)
define bank_stage
$(BANK)/$(1).stamp: flow/bank/$(2).tcl $(BANK_COMMON) $(3) FORCE
	$$(update_stamp)

$(BANK)/$(1).odb: $(BANK)/$(1).stamp
	$$(call layout,flow/bank/$(2).tcl,$(BANK),$(1))
endef

$(eval $(call bank_stage,2_1_floorplan,floorplan,$(BANK)/synth/hme_bank.v))
$(eval $(call bank_stage,2_2_macros,macros,$(BANK)/2_1_floorplan.odb))
$(eval $(call bank_stage,2_3_pins,pins,$(BANK)/2_2_macros.odb))
$(eval $(call bank_stage,2_4_taps,taps,$(BANK)/2_3_pins.odb))
$(eval $(call bank_stage,2_5_pdn,pdn,$(BANK)/2_4_taps.odb))
$(eval $(call bank_stage,2_6_scan,scan,$(BANK)/2_5_pdn.odb flow/common/scan.tcl))
$(eval $(call bank_stage,3_1_gplace,global_place,$(BANK)/2_6_scan.odb))
$(eval $(call bank_stage,3_2_resize,resize,$(BANK)/3_1_gplace.odb))
$(eval $(call bank_stage,3_3_dplace,detail_place,$(BANK)/3_2_resize.odb flow/common/report.tcl))
$(eval $(call bank_stage,3_4_chains,scan_chains,$(BANK)/3_3_dplace.odb flow/common/scan.tcl))
$(eval $(call bank_stage,4_1_cts,clock_tree,$(BANK)/3_4_chains.odb flow/common/report.tcl))
$(eval $(call bank_stage,4_2_repair,cts_repair,$(BANK)/4_1_cts.odb flow/common/report.tcl))
$(eval $(call bank_stage,5_1_grt,global_route,$(BANK)/4_2_repair.odb flow/common/report.tcl))
$(eval $(call bank_stage,5_2_route,detail_route,$(BANK)/5_1_grt.odb flow/common/report.tcl))
$(eval $(call bank_stage,6_1_fill,fill,$(BANK)/5_2_route.odb))
$(eval $(call bank_stage,6_2_final,final,$(BANK)/6_1_fill.odb flow/common/report.tcl))
$(BANK)/final/hme_bank.def $(BANK)/final/hme_bank.v: $(BANK)/6_2_final.odb ;

floorplan-bank: $(BANK)/2_6_scan.odb
place-bank: $(BANK)/3_3_dplace.odb $(BANK)/3_3_dplace.png
route-bank: $(BANK)/final/hme_bank.def $(BANK)/6_2_final.png

# ----------------------------------------------------------------------------
# Bank hand-off
# ----------------------------------------------------------------------------
# Each corner's timing view and parasitics come from a session of their
# own, with constraints that leave the inputs undriven, so that the top's
# own drivers are not counted twice.
view_corner_ss = slow
view_corner_tt = typical
view_corner_ff = fast
BANK_VIEWS     = $(BANK)/views/hme_bank.lef \
                 $(foreach tag,ss tt ff,$(BANK)/views/hme_bank_$(tag).lib)

$(BANK)/views/hme_bank.sdc: $(BANK_SDC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

.PRECIOUS: $(BANK)/views/hme_bank_%.stamp
$(BANK)/views/hme_bank_%.stamp: $(BANK)/6_2_final.odb $(BANK)/views/hme_bank.sdc \
                                flow/bank/views.tcl $(BANK_COMMON) FORCE
	$(update_stamp)

$(BANK)/views/hme_bank_%.lib: level_env = DESIGN=hme_bank VIEW_TAG=$* VIEW_CORNER=$(view_corner_$*) \
                                SDC_FILE='$(CURDIR)/$(BANK)/views/hme_bank.sdc'
$(BANK)/views/hme_bank_%.lib: $(BANK)/views/hme_bank_%.stamp
	$(call layout,flow/bank/views.tcl,$(BANK),views_$*)

$(BANK)/views/hme_bank.lef: $(BANK)/6_2_final.odb flow/bank/abstract.tcl flow/bank/settings.tcl
	@mkdir -p $(@D)
	$(call layout,flow/bank/abstract.tcl,$(BANK),views_lef)

$(BANK)/final/hme_bank.gds: $(BANK)/6_2_final.odb flow/bank/gds.tcl tools/hooks/write_gds.tcl \
                            flow/bank/settings.tcl
	$(call layout,flow/bank/gds.tcl,$(BANK),gds)

views-bank: $(BANK_VIEWS)
gds-bank: $(BANK)/final/hme_bank.gds

# Picture of the placed bank, drawn by OpenROAD from the DEF
OPENROAD      ?= openroad
$(BANK)/%.png: $(BANK)/%.odb flow/common/picture.tcl
	@echo "picture: $*"
	@QT_QPA_PLATFORM=offscreen LEFS='$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEF)' \
	  DEF='$(BANK)/$*.def' IMAGE='$@' \
	  $(OPENROAD) -no_init -exit flow/common/picture.tcl > $(BANK)/logs/$*.png.log 2>&1

clean-bank:
	rm -rf $(BANK)
clean-top:
	rm -rf $(TOP)

include flow/top/rules.mk
include flow/top/views.mk
include model/model.mk
include tb/gate/gate.mk
include tb/gate/activity.mk
include tb/mutants/mutants.mk
include tb/formal/formal.mk
include tb/formal/survivors.mk
include tb/formal/bist_address.mk
include tb/seeds.mk

# ----------------------------------------------------------------------------
# Sign-off reports
# ----------------------------------------------------------------------------
# A text summary and a drop map of each level, read from the latest sign-off
# folders. The map is drawn with the klayout module of $(PYTHON_EXE).
REPORTS_FROM   ?= $(BUILD)/signoff
REPORTS_RUN    ?=
REPORTS        := $(BUILD)/reports
REPORTS_PYTHON ?= $(PYTHON_EXE)

.PHONY: reports reports-negative
reports:
	@test -n "$(REPORTS_PYTHON)" || { echo "reports: PYTHON_EXE names no Python with the klayout module"; exit 1; }
	$(REPORTS_PYTHON) scripts/signoff_reports.py --signoff $(REPORTS_FROM) --out $(REPORTS) \
	  $(if $(REPORTS_RUN),--run $(REPORTS_RUN))

# Negative run: a linked copy of the bank's folder without the VSS voltages
reports-negative:
	@rm -rf $(REPORTS)/negative && mkdir -p $(REPORTS)/negative/signoff
	cp -al $(REPORTS_FROM)/hme_bank $(REPORTS)/negative/signoff/hme_bank
	rm $(REPORTS)/negative/signoff/hme_bank/ir/VSS.voltage.csv
	@if $(REPORTS_PYTHON) scripts/signoff_reports.py --signoff $(REPORTS)/negative/signoff --levels hme_bank \
	  --out $(REPORTS)/negative; then echo "reports-negative: the summary passed without a report"; exit 1; fi
	@echo "reports-negative: FAIL as expected"

# ----------------------------------------------------------------------------
# Equivalence and checks
# ----------------------------------------------------------------------------

.PHONY: equivalence-bank equivalence-top equivalence-top-negative print-lefs ci signoff
equivalence-bank: $(BANK)/final/hme_bank.v $(MACRO_LIB)
	$(call prove_equal,hme_bank,$(BANK)/final/hme_bank.v,$(BUILD)/equivalence/hme_bank,$(SLOW_LIBS) $(MACRO_LIB),$(BANK_RTL))

# The top is compared with every bank as a black box at its pins, on both
# clocks, since the ring node and its crossings belong to the top. The
# netlist is read as it stands and never rebuilt from here, which is the
# top's own target (route-top), so that the check can run beside other make
# calls. Synthesis runs again with its inner stages kept, which guide the
# checker to the registers and prove nothing. Without them the checker gave
# no answer in 11 minutes.
TOP_CLOCKS      = core_clk ring_clk
TOP_BOXES       = hme_bank
TOP_FINAL       = $(TOP)/final/hme_top.v
TOP_EQUIVALENCE = $(BUILD)/equivalence/hme_top
TOP_HINTS       = $(TOP_EQUIVALENCE)-hints
top_equal       = $(call prove_equal,hme_top,$(1),$(2),$(SLOW_LIBS),$(TOP_RTL),$(TOP_CLOCKS),$(TOP_BOXES),$(TOP_HINTS)/hints)

.PHONY: equivalence-top-hints equivalence-top-tied
equivalence-top-hints: $(MACRO_LIB)
	@rm -rf $(TOP_HINTS)
	$(call synthesize,hme_top,$(TOP_RTL),$(TOP_SDC),hme_bank,,$(TOP_HINTS)/hme_top.v,$(TOP_HINTS)/hints)

equivalence-top: equivalence-top-hints
	$(call top_equal,$(TOP_FINAL),$(TOP_EQUIVALENCE))

# Negative run: a copy of the netlist with the input of the ring_out_valid
# driver tied to 1 must be found unequal.
equivalence-top-negative: equivalence-top-hints scripts/gate_break.py
	@mkdir -p $(TOP_EQUIVALENCE)-negative
	python3 scripts/gate_break.py $(TOP_FINAL) $(TOP_EQUIVALENCE)-negative/hme_top_tied.v \
	  --driver-of ring_out_valid --pin A --value "1'b1"
	@if $(MAKE) --no-print-directory equivalence-top-tied; then \
	  echo "equivalence-top-negative: the tied netlist was proved equal"; exit 1; fi
	test "$$(cat $(TOP_EQUIVALENCE)-negative/work.status)" = 1
	grep -q ring_out_valid $(TOP_EQUIVALENCE)-negative/work/report.json
	@echo "equivalence-top-negative: a difference, as expected"

equivalence-top-tied:
	$(call top_equal,$(TOP_EQUIVALENCE)-negative/hme_top_tied.v,$(TOP_EQUIVALENCE)-negative/work)

print-lefs:
	@echo $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEF)

ci:
	bash scripts/ci.sh

# Release run: both levels to GDS, the sign-off command on each, own checks
signoff:
	bash scripts/signoff.sh
