# ============================================================================
# tools.mk   Tool commands and options for synthesis and layout
# ============================================================================

THREADS          ?= 8

# ----------------------------------------------------------------------------
# Synthesis: gatesyn
# ----------------------------------------------------------------------------
SYNTH             = gatesyn
SYNTH_SCRIPT      = tools/synth.tcl
SYNTH_EFFORT     ?= medium
SYNTH_SDC_DIR     = /opt/signoff

# SLVT cells are priced 20% above their RVT twins, for less leakage and
# margin to the specification's 25% share (bank 3.4% here, 8.9% at the
# tool's default of 0.04).
SYNTH_LEAK_PRICE ?= 0.2

# HINTS, when given, is a folder for the inner stages that guide eqcheck.
# $(call synthesize,TOP,FILES,SDC,BLACKBOXES,PARAMETERS,NETLIST[,HINTS])
define synthesize
	@mkdir -p $(dir $(6))logs
	@echo "synthesis: $(1)"
	@SYNTH_TOP='$(1)' SYNTH_FILES='$(2)' SYNTH_SDC='$(3)' \
	SYNTH_BLACKBOXES='$(4)' SYNTH_PARAMETERS='$(5)' SYNTH_NETLIST='$(6)' \
	SYNTH_REPORTS='$(dir $(6))reports' SYNTH_THREADS='$(THREADS)' \
	SYNTH_LIBS='$(SLOW_LIBS) $(MACRO_LIB)' SYNTH_DONT_USE='$(DONT_USE)' \
	SYNTH_TECH_LEF='$(TECH_LEF)' SYNTH_LEFS='$(CELL_LEFS) $(MACRO_LEF)' \
	SYNTH_CLOCK_GATE='$(CLOCK_GATE)' SYNTH_SDC_DIR='$(SYNTH_SDC_DIR)' \
	SYNTH_EFFORT='$(SYNTH_EFFORT)' SYNTH_LEAK_PRICE='$(SYNTH_LEAK_PRICE)' SYNTH_HINTS='$(7)' \
	$(SYNTH) $(SYNTH_SCRIPT) > $(dir $(6))logs/1_synth.log 2>&1 \
	  || { tail -20 $(dir $(6))logs/1_synth.log; exit 1; }
endef

# ----------------------------------------------------------------------------
# Layout: laypnr
# ----------------------------------------------------------------------------
PNR               = laypnr -exit
PNR_HOOKS         = $(CURDIR)/tools/hooks

# $(call layout,SCRIPT,RESULTS,STAGE)
define layout
	@mkdir -p $(2)/logs $(2)/reports
	@echo "layout: $(3)"
	@RESULTS_DIR='$(CURDIR)/$(2)' STAGE='$(3)' HOOKS_DIR='$(PNR_HOOKS)' \
	$(layout_env) $(PNR) $(1) > $(2)/logs/$(3).log 2>&1 \
	  || { tail -20 $(2)/logs/$(3).log; exit 1; }
endef

# ----------------------------------------------------------------------------
# Equivalence: gatesyn writes the reference, eqcheck proves it
# ----------------------------------------------------------------------------
# The clocks default to core_clk and the black boxes to the memory macro.
# HINTS is a folder that synthesize wrote. The exit code of eqcheck, 1 for
# a difference, is left in WORKDIR.status.
# $(call prove_equal,TOP,NETLIST,WORKDIR,LIBS,RTL[,CLOCKS,BOXES,HINTS])
EQUIV_THREADS    ?= 4

define prove_equal
	@echo "equivalence: $(1)"
	@CLOCKS='$(or $(6),core_clk)' BOXES='$(or $(7),fakeregfile_128x64)' HINTS='$(8)' \
	  EQUIV_THREADS='$(EQUIV_THREADS)' \
	  bash tools/equivalence.sh $(1) $(2) $(3) $(4) -- $(5); status=$$?; \
	  mkdir -p $(dir $(3)) && echo $$status > $(3).status; \
	  [ $$status -eq 0 ] || { tail -20 $(3)/eqcheck.log 2>/dev/null; tail -5 $(3)/ref.log 2>/dev/null; exit 1; }
endef

# ----------------------------------------------------------------------------
# Simulation: poppy
# ----------------------------------------------------------------------------
SIM               = poppy sim
SIM_THREADS      ?= 4

# Netlists run in four states from X with the kit's cell models, whose
# specify blocks are left out. A file list (.f) is read with -f. The run
# time goes to the end of the log, and a failed run's log is kept as .failed.
# The bench reports its faults with display calls, on which the simulator
# exits 0, so a log line that begins with BENCH FAIL also fails the run. A
# negative run passes fail as the sixth argument: its BENCH FAIL keeps the
# log for the report to judge, and any other failure still ends the run.
# $(call simulate,TOPS,FILES,DEFINES,ARGUMENTS,LOG[,fail])
define simulate
	@mkdir -p $(dir $(5))
	@echo "simulation: $(1) $(4)"
	@start=$$(date +%s); \
	$(SIM) $(foreach top,$(1),--top $(top)) -nospecify --threads $(SIM_THREADS) \
	  $(foreach file,$(2),$(if $(filter %.f,$(file)),-f $(file),$(file))) \
	  $(addprefix +define+,$(3)) $(4) > $(5) 2>&1; status=$$?; \
	echo "elapsed $$(($$(date +%s) - start)) s" >> $(5); \
	if [ $$status -eq 0 ] && grep -q '^BENCH FAIL' $(5); then \
	  $(if $(filter fail,$(6)),echo "bench failed as expected: $(5)"; exit 0,status=1); fi; \
	if [ $$status -ne 0 ]; then mv $(5) $(5).failed; tail -20 $(5).failed; exit 1; fi
endef

# ----------------------------------------------------------------------------
# Equivalence of a mutated boundary: gatesyn and eqcheck
# ----------------------------------------------------------------------------
# The kit's RVT cells at the slow corner are enough for a small boundary.
# $(call boundary_check,WORKDIR,RESET,GOLDEN_TOP,CANDIDATE_TOP,GOLDEN_RTL,CANDIDATE_RTL)
# is a shell command that exits as eqcheck does: 0 equal, 1 a difference.
BOUNDARY_LIBS     = $(call slow_libs,RVT)
BOUNDARY_CELLS    = rtl/hme_clock_gate.v

boundary_check = RESET_CYCLES=4 KEEP_POWER_UP=1 THREADS=2 \
                 bash tools/mutant_equivalence.sh $(1) $(3) $(4) clk $(2)=0 none $(BOUNDARY_LIBS) \
                 -- $(BOUNDARY_CELLS) $(5) -- $(BOUNDARY_CELLS) $(6)
