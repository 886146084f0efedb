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
BANK_RTL      ?= $(RTL_FILES)
TOP_RTL       ?= $(RTL_FILES)
BANK_SDC      ?= constraints/hme_bank.func.sdc
TOP_SDC       ?= constraints/hme_top.func.sdc

.PHONY: all synth-bank synth-top floorplan-bank place-bank clean-bank clean-top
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
layout_env = FLOW_DIR='$(CURDIR)/flow' PLATFORM_DIR='$(PLATFORM_DIR)' \
             THREADS='$(THREADS)' TECH_LEF='$(TECH_LEF)' \
             CELL_LEFS='$(CELL_LEFS)' MACRO_LEF='$(MACRO_LEF)' \
             SLOW_LIBS='$(SLOW_LIBS)' MACRO_LIB='$(CURDIR)/$(MACRO_LIB)' \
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

floorplan-bank: $(BANK)/2_6_scan.odb
place-bank: $(BANK)/3_3_dplace.odb $(BANK)/3_3_dplace.png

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
