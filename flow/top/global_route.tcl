# ============================================================================
# global_route.tcl   Global routing and repair on routed estimates
# ============================================================================

source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/top/settings.tcl
source $::env(FLOW_DIR)/top/corners.tcl
source $::env(FLOW_DIR)/common/report.tcl
set ::clock_tree_built 1
open_corner_stage 4_3_straps
run_hook route_repair_settings required

# Routing stops here on any overflow. The router writes the congestion
# report only where there is some.
file delete -force $reports_dir/$stage.congestion.rpt
global_route -congestion_report_file $reports_dir/$stage.congestion.rpt -verbose

estimate_parasitics -global_routing
report_stage_timing
file rename -force $reports_dir/$stage.summary $reports_dir/$stage.before_repair.summary

# ----------------------------------------------------------------------------
# Repair on routed estimates
# ----------------------------------------------------------------------------
global_route -start_incremental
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
global_route -end_incremental

# The incremental update can leave a few gcells over capacity around the
# hold cells, so the routes are made again from scratch, which stops on
# any overflow.
global_route -congestion_report_file $reports_dir/$stage.congestion.rpt -verbose

# The kit's LEF has no antenna rules, so this count only confirms that
# none apply.
set antennas [check_antennas -report_file $reports_dir/$stage.antenna.rpt]
puts "antenna violations: $antennas"

estimate_parasitics -global_routing
report_stage_timing
report_worst_paths 20
report_placement_figures
report_hold_cells $hold_cells $reports_dir/$stage.hold_cells

save_stage
