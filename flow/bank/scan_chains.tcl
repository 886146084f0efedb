# ============================================================================
# scan_chains.tcl   Scan chains stitched by location
# ============================================================================

source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/bank/settings.tcl
source $::env(FLOW_DIR)/common/scan.tcl
open_stage 3_3_dplace

set chains [stitch_scan_chains $scan_chains $scan_stripe_width $scan_port_buffer \
              $scan_keep_off_end $reports_dir/$stage.chains]
source $::env(FLOW_DIR)/common/supplies.tcl

set fp [open $reports_dir/$stage.counts w]
foreach chain $chains {
  lassign $chain index length stripes head tail
  puts $fp [format "chain %d  flops %5d  stripes %3d  first %s  last %s" $index $length $stripes $head $tail]
  puts [format "scan chain %d: %d flip-flops in %d stripes" $index $length $stripes]
}
close $fp

# The last flops of the chains can stand far from the pins.
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage_timing

save_stage
