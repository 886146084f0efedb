# ============================================================================
# fill.tcl   Decap and filler cells in every spine row gap
# ============================================================================

source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/top/settings.tcl
open_stage 5_6_balance

filler_placement $fill_cells
source $::env(FLOW_DIR)/common/supplies.tcl
check_placement -verbose

# Decap cells carry M1 shapes beside routed pins, so the rules are checked
# again on the filled layout.
run_hook fill_checks required

save_stage
