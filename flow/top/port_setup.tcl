# ============================================================================
# port_setup.tcl   Setup sizing at the slow corner alone
# ============================================================================

source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/top/settings.tcl
source $::env(FLOW_DIR)/top/corners.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/top/eco_route.tcl
set ::clock_tree_built 1

# The slow corner alone times the ports as sign-off does. Cells only grow,
# so that the hold just repaired at the fast corner loses little. With
# threshold swaps allowed the repair swapped 347 cells and grew none, and
# left the reference bus's weak input drivers, whose slow edges also slow
# the hold cells behind them, 4 ps short.
open_single_corner_stage 5_4_hold slow
run_hook route_repair_settings required
run_hook port_repair_settings required

set before [cell_states]
repair_timing -setup -setup_margin $port_setup_margin -skip_buffering -skip_gate_cloning \
  -skip_pin_swap -skip_size_down -skip_vt_swap
set resized [resized_cells $before]

global_route -start_incremental
source $::env(FLOW_DIR)/common/supplies.tcl
detailed_placement
check_placement -verbose

set rerouted [route_changed_cells $before]
puts "port setup: $resized cells resized, $rerouted nets routed again"

save_stage

# The summary reads the constraints again on the extracted wires, so that
# its port budgets count from the registers that sign-off would choose.
read_extracted_timing
report_stage_timing
report_worst_paths 20
report_placement_figures
