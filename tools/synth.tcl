# ============================================================================
# synth.tcl   Synthesis of one level in gatesyn
# ============================================================================

set top     $::env(SYNTH_TOP)
set netlist $::env(SYNTH_NETLIST)
set reports $::env(SYNTH_REPORTS)
file mkdir $reports

set_thread_count $::env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The first library sets the time unit (ps), so the macro's view in ns
# must come last.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

read_lef -tech $::env(SYNTH_TECH_LEF)
read_lef -library $::env(SYNTH_LEFS)

# SLVT cells count as larger than their RVT twins by this share.
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set rtl_options {}
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend rtl_options -blackbox $module
}
foreach parameter $::env(SYNTH_PARAMETERS) {
  lappend rtl_options -parameter $parameter
}
read_rtl -top $top {*}$rtl_options {*}$::env(SYNTH_FILES)

# Registers keep their names and their polarity, and none is merged, so
# that sign-off and the equivalence check pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_clock_gating -cells $::env(SYNTH_CLOCK_GATE)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# Inner stages and register moves are kept for eqcheck when asked for.
set hints [expr {[info exists ::env(SYNTH_HINTS)] ? $::env(SYNTH_HINTS) : ""}]
if {$hints ne ""} {
  synthesize -effort $::env(SYNTH_EFFORT) -stages $hints/stages
} else {
  synthesize -effort $::env(SYNTH_EFFORT)
}

write_netlist $netlist
if {$hints ne ""} {
  write_hints $hints
}
write_register_record $reports/1_synth_registers.tsv
report_cell_usage            > $reports/1_synth_cells.rpt
report_design_area           > $reports/1_synth_area.rpt
report_results               > $reports/1_synth_results.rpt
report_estimate              > $reports/1_synth_estimate.rpt
report_checks -path_count 20 > $reports/1_synth_timing.rpt
report_wns                   > $reports/1_synth_wns.rpt
report_tns                   > $reports/1_synth_tns.rpt
