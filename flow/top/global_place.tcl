# ============================================================================
# global_place.tcl   Timing-driven global placement of the spine
# ============================================================================

source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/top/settings.tcl
open_stage 2_7_anchors

global_placement -timing_driven -density $placement_density \
  -random_seed $placement_seed

estimate_parasitics -placement
report_stage_timing

save_stage
