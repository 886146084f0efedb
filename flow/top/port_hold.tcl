# ============================================================================
# port_hold.tcl   Hold repair at the fast corner alone
# ============================================================================

source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/top/settings.tcl
source $::env(FLOW_DIR)/top/corners.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/top/eco_route.tcl
set ::clock_tree_built 1

# With both corners loaded the port budgets count from one register near
# the mean at both, where sign-off takes the register nearest each corner's
# own mean. The ECO then met hold at the ports that sign-off failed at the
# fast corner, so their hold is repaired again with that corner alone.
# This corner cannot see setup at the slow one, so no cell is made smaller,
# and a sizing at the slow corner follows.
open_single_corner_stage 5_3_eco fast
run_hook route_repair_settings required

set before [cell_states]
global_route -start_incremental
set added [cell_names]
repair_timing -hold -hold_margin $port_hold_margin -skip_size_down
set hold_cells [new_cells $added]
source $::env(FLOW_DIR)/common/supplies.tcl
detailed_placement
check_placement -verbose

set rerouted [route_changed_cells $before]
puts "port hold: [resized_cells $before] cells resized, [llength $hold_cells] hold cells, $rerouted nets routed again"

save_stage

# The summary reads the constraints again on the extracted wires, so that
# its port budgets count from the registers that sign-off would choose.
read_extracted_timing
report_stage_timing
report_worst_paths 20
report_hold_cells $hold_cells $reports_dir/$stage.hold_cells
