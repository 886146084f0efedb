# ============================================================================
# gate.mk   Gate-level checks of the final netlists
# ============================================================================

GATE           := $(BUILD)/gatesim
BANK_NETLIST    = $(BANK)/final/hme_bank.v
TOP_NETLIST     = $(TOP)/final/hme_top.v
BANK_CHAIN_RPT  = $(BANK)/reports/3_4_chains.chains
TOP_CHAIN_RPT   = $(TOP)/reports/3_4_chains.chains
MACRO_MODEL     = rtl/macro/fakeregfile_128x64.v
CELL_MODELS     = $(PLATFORM_DIR)/verilog/stdcell
GATE_CELLS      = $(GATE)/cells/cells.f

BANK_GATE_FILES = $(GATE_CELLS) $(MACRO_MODEL) $(BANK_NETLIST)
TOP_GATE_FILES  = $(GATE_CELLS) $(MACRO_MODEL) $(BANK_NETLIST) $(TOP_NETLIST)
BANK_STAMP      = $(GATE)/bank_inputs.stamp
TOP_STAMP       = $(GATE)/top_inputs.stamp

.PHONY: gate-checks gate-negative scan-flush scan-flush-negative reset-x reset-x-negative \
        bist-gate bist-gate-negative

gate-checks: scan-flush reset-x bist-gate power-ratio
gate-negative: scan-flush-negative reset-x-negative bist-gate-negative power-ratio-negative

# A check passes only on the verdict of its report, read at every call.
# $(call verdict,WANTED,REPORTS)
define verdict
	@for report in $(2); do \
	  line=$$(tail -1 $$report); echo "$$line"; \
	  case "$$line" in $(1)*) ;; *) echo "$$report: $(1) expected"; exit 1;; esac; \
	done
endef

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# The final netlists and chain reports are read as they stand. A stamp of
# their content stands in for them, so that a check reruns when they change
# but never starts the layout that writes them.
# $(call input_stamp,FILES)
define input_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new || { rm -f $@.new; echo "$@: an input is missing"; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(BANK_STAMP): FORCE
	$(call input_stamp,$(BANK_NETLIST) $(BANK_CHAIN_RPT))

$(TOP_STAMP): FORCE
	$(call input_stamp,$(BANK_NETLIST) $(BANK_CHAIN_RPT) $(TOP_NETLIST) $(TOP_CHAIN_RPT))

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
$(GATE_CELLS): scripts/gate_cells.py $(wildcard $(CELL_MODELS)/*.v)
	python3 scripts/gate_cells.py $(CELL_MODELS) $(@D)

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------
# Each run shifts more than the longest chain, so that over a thousand bits
# are compared after the first one arrives.
SCAN_BANK_CYCLES = 8000
SCAN_TOP_CYCLES  = 10000

scan-flush: $(GATE)/scan_flush_bank.rpt $(GATE)/scan_flush_top.rpt
	$(call verdict,PASS,$^)

$(GATE)/scan_flush_bank.log: $(GATE_CELLS) $(BANK_STAMP) tb/gate/scan_flush_tb.sv
	$(call simulate,scan_flush_tb,$(BANK_GATE_FILES) tb/gate/scan_flush_tb.sv,,+cycles=$(SCAN_BANK_CYCLES),$@)

$(GATE)/scan_flush_top.log: $(GATE_CELLS) $(TOP_STAMP) tb/gate/scan_flush_tb.sv
	$(call simulate,scan_flush_tb,$(TOP_GATE_FILES) tb/gate/scan_flush_tb.sv,TOP_LEVEL,+cycles=$(SCAN_TOP_CYCLES),$@)

$(GATE)/scan_flush_bank.rpt: $(GATE)/scan_flush_bank.log $(BANK_STAMP) scripts/scan_report.py
	@rm -f $@
	-python3 scripts/scan_report.py --level hme_bank --log $< --chains $(BANK_CHAIN_RPT) \
	  --netlist $(BANK_NETLIST) --out $@ > /dev/null

$(GATE)/scan_flush_top.rpt: $(GATE)/scan_flush_top.log $(TOP_STAMP) scripts/scan_report.py
	@rm -f $@
	-python3 scripts/scan_report.py --level hme_top --log $< --chains $(TOP_CHAIN_RPT) \
	  --bank-chains $(BANK_CHAIN_RPT) --netlist $(TOP_NETLIST) --out $@ > /dev/null

# Negative runs: the bank with one chain link cut half way along chain 0,
# and the top's result held to a report with chain 5 of the wrong polarity
scan-flush-negative: $(GATE)/negative/scan_flush_bank_cut.rpt $(GATE)/negative/scan_flush_top_parity.rpt
	$(call verdict,FAIL,$^)

$(GATE)/negative/hme_bank_cut.v: $(BANK_STAMP) scripts/gate_break.py
	python3 scripts/gate_break.py $(BANK_NETLIST) $@ --chain-report $(BANK_CHAIN_RPT) --chain 0 --index 1874 \
	  --pin SI --value "1'b0"

$(GATE)/negative/scan_flush_bank_cut.log: $(GATE_CELLS) $(GATE)/negative/hme_bank_cut.v \
                                          tb/gate/scan_flush_tb.sv
	$(call simulate,scan_flush_tb,$(GATE_CELLS) $(MACRO_MODEL) $(GATE)/negative/hme_bank_cut.v \
	  tb/gate/scan_flush_tb.sv,,+cycles=$(SCAN_BANK_CYCLES),$@)

$(GATE)/negative/scan_flush_bank_cut.rpt: $(GATE)/negative/scan_flush_bank_cut.log $(BANK_STAMP) \
                                          scripts/scan_report.py
	@rm -f $@
	-python3 scripts/scan_report.py --level hme_bank --log $< --chains $(BANK_CHAIN_RPT) \
	  --netlist $(GATE)/negative/hme_bank_cut.v --out $@ > /dev/null

$(GATE)/negative/scan_flush_top_parity.rpt: $(GATE)/scan_flush_top.log $(TOP_STAMP) scripts/scan_report.py
	@mkdir -p $(@D)
	@rm -f $@
	-python3 scripts/scan_report.py --level hme_top --log $< --chains $(TOP_CHAIN_RPT) \
	  --bank-chains $(BANK_CHAIN_RPT) --netlist $(TOP_NETLIST) --flip-parity 5 --out $@ > /dev/null

# ----------------------------------------------------------------------------
# Four-state reset
# ----------------------------------------------------------------------------
# Both resets are held for the specification's minimum length.
RESET_NS = 80.0

reset-x: $(GATE)/reset_x_bank.rpt $(GATE)/reset_x_top.rpt
	$(call verdict,PASS,$^)

$(GATE)/reset_x_bank.log: $(GATE_CELLS) $(BANK_STAMP) tb/gate/reset_x_tb.sv
	$(call simulate,reset_x_tb,$(BANK_GATE_FILES) tb/gate/reset_x_tb.sv,,+reset_ns=$(RESET_NS),$@)

$(GATE)/reset_x_top.log: $(GATE_CELLS) $(TOP_STAMP) tb/gate/reset_x_tb.sv
	$(call simulate,reset_x_tb,$(TOP_GATE_FILES) tb/gate/reset_x_tb.sv,TOP_LEVEL,+reset_ns=$(RESET_NS),$@)

$(GATE)/reset_x_%.rpt: $(GATE)/reset_x_%.log scripts/reset_report.py
	@rm -f $@
	-python3 scripts/reset_report.py --level hme_$* --log $< --reset-ns $(RESET_NS) \
	  --netlist $(if $(filter bank,$*),$(BANK_NETLIST),$(TOP_NETLIST)) --out $@ > /dev/null

# Negative run: the bank with the flop that takes its reset pin fed an
# unknown value
reset-x-negative: $(GATE)/negative/reset_x_bank_unreset.rpt
	$(call verdict,FAIL,$^)

$(GATE)/negative/hme_bank_unreset.v: $(BANK_STAMP) scripts/gate_break.py
	python3 scripts/gate_break.py $(BANK_NETLIST) $@ --instance 'reset_n$$_DFF_P_' --pin D --value "1'bx"

$(GATE)/negative/reset_x_bank_unreset.log: $(GATE_CELLS) $(GATE)/negative/hme_bank_unreset.v \
                                           tb/gate/reset_x_tb.sv
	$(call simulate,reset_x_tb,$(GATE_CELLS) $(MACRO_MODEL) $(GATE)/negative/hme_bank_unreset.v \
	  tb/gate/reset_x_tb.sv,,+reset_ns=$(RESET_NS),$@)

$(GATE)/negative/reset_x_bank_unreset.rpt: $(GATE)/negative/reset_x_bank_unreset.log scripts/reset_report.py
	@rm -f $@
	-python3 scripts/reset_report.py --level hme_bank --log $< --reset-ns $(RESET_NS) \
	  --netlist $(GATE)/negative/hme_bank_unreset.v --out $@ > /dev/null

# ----------------------------------------------------------------------------
# Top testbench on the final netlist
# ----------------------------------------------------------------------------
BENCH_FILES    = tb/hme_tb_pkg.sv tb/hme_tb.sv
HARNESS_FILES  = $(BENCH_FILES) tb/gate/netlist_harness.sv

.PRECIOUS: $(GATE)/bench_%.log

bist-gate: $(GATE)/bench_bist.rpt
	$(call verdict,PASS,$^)

$(GATE)/bench_%.log: $(GATE_CELLS) $(TOP_STAMP) $(HARNESS_FILES)
	$(call simulate,hme_tb netlist_harness,$(TOP_GATE_FILES) $(HARNESS_FILES),,+test=$*,$@)

$(GATE)/bench_%.rpt: $(GATE)/bench_%.log scripts/bench_report.py
	@rm -f $@
	-python3 scripts/bench_report.py --run $* --log $< --netlist $(TOP_NETLIST) $(BANK_NETLIST) \
	  --out $@ > /dev/null

# Negative run: every bank's bist_fail output driven high. The bench must
# fail, and the simulation keeps its log for the report.
bist-gate-negative: $(GATE)/negative/bench_bist_failing.rpt
	$(call verdict,FAIL,$^)

$(GATE)/negative/hme_bank_bist_fail.v: $(BANK_STAMP) scripts/gate_break.py
	python3 scripts/gate_break.py $(BANK_NETLIST) $@ --driver-of bist_fail --pin A --value "1'b1"

$(GATE)/negative/bench_bist_failing.log: $(GATE_CELLS) $(TOP_STAMP) $(GATE)/negative/hme_bank_bist_fail.v \
                                         $(HARNESS_FILES)
	$(call simulate,hme_tb netlist_harness,$(GATE_CELLS) $(MACRO_MODEL) $(GATE)/negative/hme_bank_bist_fail.v \
	  $(TOP_NETLIST) $(HARNESS_FILES),,+test=bist,$@,fail)

$(GATE)/negative/bench_bist_failing.rpt: $(GATE)/negative/bench_bist_failing.log scripts/bench_report.py
	@rm -f $@
	-python3 scripts/bench_report.py --run bist --log $< \
	  --netlist $(TOP_NETLIST) $(GATE)/negative/hme_bank_bist_fail.v --out $@ > /dev/null

# ----------------------------------------------------------------------------
# Virus power ratio
# ----------------------------------------------------------------------------
# Every net of the top netlist is dumped over a steady window of each run,
# and its power is taken at the typical corner. The dump is cut at the end
# of the window, where the simulator marks every net unknown, so that the
# timer spreads the toggles over the window alone.
POWER_WINDOW_START   = 600
POWER_WINDOW_CYCLES  = 200

.PHONY: power-ratio power-ratio-negative
.PRECIOUS: $(GATE)/power_%.vcd $(GATE)/power_%.rpt

power-ratio: $(GATE)/power_ratio.rpt
	$(call verdict,PASS,$^)

$(GATE)/power_%.vcd: $(GATE_CELLS) $(TOP_STAMP) $(HARNESS_FILES)
	$(call simulate,hme_tb netlist_harness,$(TOP_GATE_FILES) $(HARNESS_FILES),,+test=$* +vcd=$@.full \
	  +window_start=$(POWER_WINDOW_START) +window_cycles=$(POWER_WINDOW_CYCLES),$(GATE)/power_$*.log)
	sed '/^\$$dumpoff/,$$d' $@.full > $@
	rm $@.full

$(GATE)/power_%.rpt: $(GATE)/power_%.vcd scripts/gate_power.tcl $(TOP_SDC)
	@echo "power: $*"
	@POWER_LEFS='$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEF)' \
	  POWER_LIBS='$(TYPICAL_LIBS) $(abspath $(MACRO_LIB))' POWER_NETLISTS='$(BANK_NETLIST) $(TOP_NETLIST)' \
	  POWER_SDC='$(TOP_SDC)' POWER_SCOPE=hme_tb/dut POWER_VCD='$<' POWER_REPORT='$@' \
	  $(PNR) scripts/gate_power.tcl > $(GATE)/power_$*.power.log 2>&1 \
	  || { tail -5 $(GATE)/power_$*.power.log; rm -f $@; exit 1; }

$(GATE)/power_ratio.rpt: $(GATE)/power_virus.rpt $(GATE)/power_workload.rpt scripts/power_ratio.py
	@rm -f $@
	-python3 scripts/power_ratio.py --virus $(GATE)/power_virus.rpt --workload $(GATE)/power_workload.rpt \
	  --virus-log $(GATE)/power_virus.log --workload-log $(GATE)/power_workload.log --out $@ > /dev/null

# Negative run: the workload's figures given for both runs
power-ratio-negative: $(GATE)/negative/power_ratio_same.rpt
	$(call verdict,FAIL,$^)

$(GATE)/negative/power_ratio_same.rpt: $(GATE)/power_workload.rpt scripts/power_ratio.py
	@mkdir -p $(@D)
	@rm -f $@
	-python3 scripts/power_ratio.py --virus $(GATE)/power_workload.rpt --workload $(GATE)/power_workload.rpt \
	  --virus-log $(GATE)/power_workload.log --workload-log $(GATE)/power_workload.log --out $@ > /dev/null
