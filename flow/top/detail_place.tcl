# ============================================================================
# detail_place.tcl   Legal placement, timing and congestion of the top
# ============================================================================

source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/top/settings.tcl
source $::env(FLOW_DIR)/common/report.tcl
open_stage 3_2_resize

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage_timing
report_worst_paths 20
report_placement_figures
run_hook detail_place_report

save_stage

# Global routing here only measures congestion; its routes are not kept.
report_congestion
