# ============================================================================
# cts_repair.tcl   Setup and hold repair behind the clock tree
# ============================================================================

source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/top/settings.tcl
source $::env(FLOW_DIR)/top/corners.tcl
source $::env(FLOW_DIR)/common/report.tcl
set ::clock_tree_built 1
open_corner_stage 4_1_cts

estimate_parasitics -placement
# test_mode stays constant in the flow, and repair_design leaves a
# constant net with all its loads, so the case is lifted while the nets
# are repaired.
unset_case_analysis [get_ports $gate_test_enable]
repair_design
set_case_analysis 0 [get_ports $gate_test_enable]
run_hook top_repair_settings
repair_timing -setup -setup_margin $repair_setup_margin

set before [cell_names]
repair_timing -hold -hold_margin $repair_hold_margin
set hold_cells [new_cells $before]
source $::env(FLOW_DIR)/common/supplies.tcl

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage_timing
report_worst_paths 20
report_placement_figures
report_hold_cells $hold_cells $reports_dir/$stage.hold_cells

save_stage
