# ============================================================================
# views.tcl   Timing view and parasitics of one corner
# ============================================================================

# Each corner's view is written in a session of its own, since with several
# corners loaded every view took the slow clock-to-output delays.
source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/bank/settings.tcl
set ::clock_tree_built 1
open_stage 6_2_final $::env(VIEW_CORNER)

set view $results_dir/views/$::env(DESIGN)_$::env(VIEW_TAG)
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $view.spef
read_spef $view.spef

write_timing_model -library_name $::env(DESIGN)_$::env(VIEW_TAG) -cell_name $::env(DESIGN) $view.lib
