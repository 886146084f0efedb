# ============================================================================
# cts_repair.tcl   Setup and hold repair behind the clock tree
# ============================================================================

source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/bank/settings.tcl
source $::env(FLOW_DIR)/common/report.tcl
set ::clock_tree_built 1
open_stage 4_1_cts {slow fast}

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $repair_setup_margin

set before [cell_names]
repair_timing -hold -hold_margin $repair_hold_margin
set hold_cells [new_cells $before]

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage_timing
report_worst_paths 20
report_placement_figures
report_hold_cells $hold_cells $reports_dir/$stage.hold_cells

save_stage
