# ============================================================================
# views.tcl   Timing view and parasitics of the top at one corner
# ============================================================================

# Each corner is written in a session of its own, because with several
# corners loaded every view took the slow clock-to-output delays. The banks
# and the memory take their own views of the corner.
source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/top/settings.tcl
set corner [string toupper $::env(VIEW_CORNER)]
foreach lib [concat $::env(${corner}_LIBS) $::env(MEMORY_LIB) $::env(${corner}_BANK_LIB)] {
  read_liberty $lib
}
read_db $results_dir/6_2_final.odb

# The constraints are read on the built tree, so that the port budgets count
# from the tree's mean clock arrival as in the flow.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_design_context

# The final stage's parasitics come from the extractor that sign-off runs,
# and the kit has one set of rules, so every corner takes that file.
set view $results_dir/views/$::env(DESIGN)_$::env(VIEW_TAG)
file copy -force $results_dir/6_2_final.spef $view.spef
read_spef $view.spef

write_timing_model -library_name $::env(DESIGN)_$::env(VIEW_TAG) -cell_name $::env(DESIGN) $view.lib
