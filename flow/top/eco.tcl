# ============================================================================
# eco.tcl   Setup and hold repair on the routed top
# ============================================================================

source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/top/settings.tcl
source $::env(FLOW_DIR)/top/corners.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/top/eco_route.tcl
set ::clock_tree_built 1
open_corner_stage 5_2_route
run_hook route_repair_settings required

set block [ord::get_db_block]

# Wires as routed, one extraction for both corners. The constraints are
# read again on them, so that the port budgets count from the mean clock
# arrival of the routed tree, as in sign-off.
read_spef -corner slow $results_dir/5_2_route.spef
read_spef -corner fast $results_dir/5_2_route.spef
read_constraints
bound_scan_outputs

set before [cell_states]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Setup is mended by sizing alone, before the incremental route starts, so
# that the repair reads the extracted wires. Once the route starts it reads
# the global route's estimates, on which these ends met timing.
repair_timing -setup -setup_margin $eco_setup_margin -skip_buffering -skip_gate_cloning -skip_pin_swap
set resized [resized_cells $before]

global_route -start_incremental
set added [cell_names]
repair_timing -hold -hold_margin $eco_hold_margin
set hold_cells [new_cells $added]

# Timing repair removes a port buffer now and then. Each input port whose
# net reaches logic directly gets one back beside its pin.
set dbu [$block getDbUnitsPerMicron]
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in [list $core_clock $ring_clock]} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    continue
  }
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  set name [string map {[ _ ] {}} [$bterm getName]]
  set box [$bterm getBBox]
  insert_buffer -net [$net getName] -buffer_cell $input_port_buffer \
    -buffer_name port_buffer_$name -net_name port_net_$name \
    -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  lappend port_buffers [$bterm getName]
}
puts "eco: port buffers restored on [llength $port_buffers] inputs: $port_buffers"
source $::env(FLOW_DIR)/common/supplies.tcl
detailed_placement
check_placement -verbose

set rerouted [route_changed_cells $before]
puts "eco: $resized cells resized for setup, [llength $hold_cells] hold cells, $rerouted nets routed again"

set fp [open $reports_dir/$stage.eco w]
puts $fp [format "setup_resized     %6d" $resized]
puts $fp [format "hold_cells        %6d" [llength $hold_cells]]
puts $fp [format "nets_routed_again %6d" $rerouted]
close $fp

# Extraction drops the router's patches, so the stage is saved first.
save_stage
report_extracted_timing
report_worst_paths 20
report_placement_figures
report_hold_cells $hold_cells $reports_dir/$stage.hold_cells
