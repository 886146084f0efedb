# ============================================================================
# resize.tcl   Port buffers and electrical repair after placement
# ============================================================================

source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/top/settings.tcl
open_stage 3_1_gplace

estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
repair_tie_fanout -separation $tie_separation

# The broadcast nets of the spine run up to 440 um, and the trees that
# repair_design builds for their fanout are too slow for them.
run_hook top_repair_settings
repair_timing -setup
source $::env(FLOW_DIR)/common/supplies.tcl

estimate_parasitics -placement
report_stage_timing

save_stage
