# ============================================================================
# global_place.tcl   Timing-driven global placement
# ============================================================================

source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/bank/settings.tcl
open_stage 2_6_scan

global_placement -timing_driven -density $placement_density \
  -random_seed $placement_seed

estimate_parasitics -placement
report_stage_timing

save_stage
