# ============================================================================
# scan.tcl   Scan flip-flops and clock gate test enables
# ============================================================================

source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/top/settings.tcl
source $::env(FLOW_DIR)/common/scan.tcl
open_stage 2_5_pins

set flops [swap_scan_flops $scan_enable]
set gates [connect_clock_gate_tests $gate_test_enable]
source $::env(FLOW_DIR)/common/supplies.tcl

set fp [open $reports_dir/$stage.counts w]
puts $fp [format "scan_flops         %d" $flops]
puts $fp [format "gate_test_enables  %d" $gates]
close $fp
puts "scan: $flops flip-flops swapped, $gates clock gate test enables on $gate_test_enable"

save_stage
