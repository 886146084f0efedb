# ============================================================================
# resize.tcl   Port buffers and electrical repair after placement
# ============================================================================

source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/bank/settings.tcl
open_stage 3_1_gplace

estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
repair_tie_fanout -separation $tie_separation
source $::env(FLOW_DIR)/common/supplies.tcl

estimate_parasitics -placement
report_stage_timing

save_stage
