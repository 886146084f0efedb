# ============================================================================
# gate_power.tcl   Standard-cell power from gate-level activity
# ============================================================================

foreach lef $::env(POWER_LEFS) {
  read_lef $lef
}
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(POWER_NETLISTS) {
  read_verilog $netlist
}
link_design hme_top
read_sdc $::env(POWER_SDC)

# Activity of every pin from the simulator's dump of the window
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation > $::env(POWER_REPORT).annotation
report_activity_annotation -report_unannotated > $::env(POWER_REPORT).unannotated

report_power -digits 5 > $::env(POWER_REPORT)
report_power -digits 5 -instances [get_cells {u_bank*}] >> $::env(POWER_REPORT)
