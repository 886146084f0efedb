# ============================================================================
# detail_route.tcl   Detailed routing, checks and extracted timing
# ============================================================================

source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/top/settings.tcl
source $::env(FLOW_DIR)/top/corners.tcl
source $::env(FLOW_DIR)/common/report.tcl
set ::clock_tree_built 1
open_corner_stage 5_1_grt

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $reports_dir/$stage.drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
run_hook detail_route_checks required

set antennas [check_antennas -report_file $reports_dir/$stage.antenna.rpt]
puts "antenna violations: $antennas"

# Extraction drops the router's patches, so the stage is saved first.
save_stage
report_extracted_timing
report_worst_paths 20
report_placement_figures
