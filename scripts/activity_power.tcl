# ============================================================================
# activity_power.tcl   Power of one level from a hand-off activity file
# ============================================================================

foreach lef $::env(ACTIVITY_LEFS) {
  read_lef $lef
}
foreach lib $::env(ACTIVITY_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(ACTIVITY_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(ACTIVITY_DESIGN)
read_sdc $::env(ACTIVITY_SDC)

# Activity of every pin, from a VCD or a SAIF file
set file $::env(ACTIVITY_FILE)
if {[file extension $file] eq ".saif"} {
  read_saif -scope $::env(ACTIVITY_SCOPE) $file
} else {
  read_vcd -scope $::env(ACTIVITY_SCOPE) $file
}
report_activity_annotation > $::env(ACTIVITY_REPORT).annotation
report_activity_annotation -report_unannotated > $::env(ACTIVITY_REPORT).unannotated

report_power -digits 5 > $::env(ACTIVITY_REPORT)
