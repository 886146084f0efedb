# ============================================================================
# global_route.tcl   Global routing and repair on routed estimates
# ============================================================================

source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/bank/settings.tcl
source $::env(FLOW_DIR)/common/report.tcl
set ::clock_tree_built 1
open_stage 4_2_repair {slow fast}

# ----------------------------------------------------------------------------
# Macro pin access
# ----------------------------------------------------------------------------
# The macro's M4 pins are 24 nm squares at its west edge, with its supply
# bars and obstruction a few tens of nm inside. Reached by a via from above,
# each pin needs an M4 patch that breaks spacing to those shapes, so the
# layers above are closed over the pin strip and every pin is reached on M4
# from the west.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach layer $macro_pin_closed_layers {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      [$box xMin] [$box yMin] [expr {[$box xMin] + round($macro_pin_strip * $dbu)}] [$box yMax]
  }
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Routing stops here on any overflow.
global_route -congestion_report_file $reports_dir/$stage.congestion.rpt -verbose

estimate_parasitics -global_routing
report_stage_timing
file rename -force $reports_dir/$stage.summary $reports_dir/$stage.before_repair.summary

# ----------------------------------------------------------------------------
# Repair on routed estimates
# ----------------------------------------------------------------------------
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $repair_setup_margin
set before [cell_names]
repair_timing -hold -hold_margin $repair_hold_margin
set hold_cells [new_cells $before]
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports_dir/$stage.congestion.rpt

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
