# ============================================================================
# scan.tcl   Scan flip-flops and clock gate test enables
# ============================================================================

source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/top/settings.tcl
source $::env(FLOW_DIR)/common/scan.tcl
open_stage 2_5_pins

set flops [swap_scan_flops $scan_enable $scan_kept_flops]
set gates [connect_clock_gate_tests $gate_test_enable]
source $::env(FLOW_DIR)/common/supplies.tcl

# Flip-flops left without scan, by name
set kept {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match DFFHQN* [[$inst getMaster] getName]]} {
    lappend kept [string map {\\ {}} [$inst getName]]
  }
}
foreach name $kept {
  if {![matches_any $name $scan_kept_flops]} {
    error "flip-flop $name was left without scan"
  }
}

set fp [open $reports_dir/$stage.counts w]
puts $fp [format "scan_flops         %d" $flops]
puts $fp [format "kept_flops         %d" [llength $kept]]
puts $fp [format "gate_test_enables  %d" $gates]
foreach name [lsort $kept] {
  puts $fp [format "kept               %s" $name]
}
close $fp
puts "scan: $flops flip-flops swapped, [llength $kept] synchronizer stages kept,\
  $gates clock gate test enables on $gate_test_enable"

save_stage
