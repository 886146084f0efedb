# ============================================================================
# activity.mk   Gate-level activity of both levels for hand-off
# ============================================================================

ACTIVITY        := $(BUILD)/handoff/activity
ACTIVITY_WORK   := $(GATE)/activity
ACTIVITY_RUNS    = virus workload
ACTIVITY_LEVELS  = hme_top hme_bank

# The top bench runs the final bank netlist in all eight places. Bank 0
# stands for the bank level, as the eight see the same traffic in both runs.
ACTIVITY_BANK    = u_bank0
activity_scope_hme_top  = hme_tb.dut
activity_scope_hme_bank = hme_tb.dut.$(ACTIVITY_BANK)

ACTIVITY_FILES   = $(foreach level,$(ACTIVITY_LEVELS),$(foreach run,$(ACTIVITY_RUNS),$(ACTIVITY)/$(level)_$(run).vcd))
ACTIVITY_WINDOWS = $(foreach run,$(ACTIVITY_RUNS),$(ACTIVITY_WORK)/$(run).window)
ACTIVITY_POWER   = $(patsubst $(ACTIVITY)/%,$(ACTIVITY_WORK)/%.power,$(ACTIVITY_FILES))

.PHONY: activity activity-negative
.PRECIOUS: $(ACTIVITY_WORK)/%.window $(ACTIVITY_WORK)/%.power

activity: $(ACTIVITY)/activity.txt
	$(call verdict,PASS,$^)

# ----------------------------------------------------------------------------
# Dumps
# ----------------------------------------------------------------------------
# The top's VCD is the dump of the power-ratio check, so both use one
# simulation of each run. A hard link saves a copy of up to 2 GB.
$(ACTIVITY)/hme_top_%.vcd: $(GATE)/power_%.vcd
	@mkdir -p $(@D)
	ln -f $< $@ 2>/dev/null || cp $< $@

$(ACTIVITY)/hme_bank_%.vcd: $(GATE)/power_%.vcd scripts/vcd_scope.py
	@mkdir -p $(@D)
	python3 scripts/vcd_scope.py $< --scope $(activity_scope_hme_bank) --out $@.part
	@mv $@.part $@

# ----------------------------------------------------------------------------
# Window
# ----------------------------------------------------------------------------
# SAIF is not written. The timer cannot write it, and the simulator's own
# activity count ran for more than 30 minutes on one bank over the virus
# window without finishing, against three minutes for the whole dump.
$(ACTIVITY_WORK)/%.window: $(GATE)/power_%.vcd
	@mkdir -p $(@D)
	@awk '/^WINDOW start/ { start = $$3 } /^WINDOW end/ { end = $$3 } \
	  END { if (start == "" || end == "") exit 1; printf "%d %d\n", start * 1000 + 0.5, end * 1000 + 0.5 }' \
	  $(GATE)/power_$*.log > $@ || { rm -f $@; echo "$(GATE)/power_$*.log: no activity window"; exit 1; }

# ----------------------------------------------------------------------------
# Read back by the timer
# ----------------------------------------------------------------------------
# Each dump is read onto the final netlist of its level, at the typical
# corner, to show that it annotates every pin and to give the level's power.
activity_netlists_hme_top  = $(BANK_NETLIST) $(TOP_NETLIST)
activity_netlists_hme_bank = $(BANK_NETLIST)
activity_sdc_hme_top       = $(TOP_SDC)
activity_sdc_hme_bank      = $(BANK_SDC)
activity_level             = $(firstword $(subst _, ,$(1)))_$(word 2,$(subst _, ,$(1)))

$(ACTIVITY_WORK)/%.power: $(ACTIVITY)/% scripts/activity_power.tcl $(TOP_SDC) $(BANK_SDC)
	@mkdir -p $(@D)
	@echo "power: $*"
	@ACTIVITY_LEFS='$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEF)' \
	  ACTIVITY_LIBS='$(TYPICAL_LIBS) $(abspath $(MACRO_LIB))' \
	  ACTIVITY_DESIGN='$(call activity_level,$*)' \
	  ACTIVITY_NETLISTS='$(activity_netlists_$(call activity_level,$*))' \
	  ACTIVITY_SDC='$(activity_sdc_$(call activity_level,$*))' \
	  ACTIVITY_SCOPE='$(subst .,/,$(activity_scope_$(call activity_level,$*)))' \
	  ACTIVITY_FILE='$<' ACTIVITY_REPORT='$@' \
	  $(PNR) scripts/activity_power.tcl > $@.log 2>&1 \
	  || { tail -5 $@.log; rm -f $@; exit 1; }

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
activity_check = python3 scripts/activity_report.py --activity $(1) --work $(2) --gate $(GATE) \
                   --runs $(ACTIVITY_RUNS) --bank $(ACTIVITY_BANK) --out $(3) > /dev/null

$(ACTIVITY)/activity.txt: $(ACTIVITY_FILES) $(ACTIVITY_WINDOWS) $(ACTIVITY_POWER) scripts/activity_report.py
	@rm -f $@
	-$(call activity_check,$(ACTIVITY),$(ACTIVITY_WORK),$@)

# Negative run: the bank's virus dump cut short, in a copy of the folder
# whose other files are links to the real ones
activity-negative: $(ACTIVITY_WORK)/negative/activity.txt
	$(call verdict,FAIL,$^)

$(ACTIVITY_WORK)/negative/activity.txt: $(ACTIVITY)/activity.txt
	@rm -rf $(@D) && mkdir -p $(@D)/files
	@for file in $(ACTIVITY_FILES); do ln -f $$file $(@D)/files/ 2>/dev/null || cp $$file $(@D)/files/; done
	@rm $(@D)/files/hme_bank_virus.vcd
	@head -c $$(($$(stat -c %s $(ACTIVITY)/hme_bank_virus.vcd) / 2)) $(ACTIVITY)/hme_bank_virus.vcd \
	  > $(@D)/files/hme_bank_virus.vcd
	-$(call activity_check,$(@D)/files,$(ACTIVITY_WORK),$@)
