# ============================================================================
# mode_sdc.tcl   Constraints of one mode as written for integration
# ============================================================================

# The constraints of the flow count the port budgets from the clock arrival
# at a register that a helper of the sign-off tools picks on the built tree.
# The written file names that register and carries no helper, so that it
# reads in any timer with the final netlist and parasitics.
source $::env(FLOW_DIR)/common/stage.tcl
foreach lib [concat $::env(SLOW_LIBS) $::env(VIEW_MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(VIEW_DB)
read_spef $::env(VIEW_SPEF)

set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

write_sdc -digits 4 $::env(VIEW_SDC)
