# ============================================================================
# final.tcl   Final database, netlist and sign-off corner reports
# ============================================================================

source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/top/settings.tcl
source $::env(FLOW_DIR)/top/corners.tcl
source $::env(FLOW_DIR)/top/clock_report.tcl
source $::env(FLOW_DIR)/common/report.tcl
set ::clock_tree_built 1
open_corner_stage 6_1_fill
source $::env(FLOW_DIR)/common/supplies.tcl

save_stage
set final_dir $results_dir/final
file mkdir $final_dir
write_db  $final_dir/$::env(DESIGN).odb
write_def $final_dir/$::env(DESIGN).def
write_verilog -remove_cells [concat $fill_cells $tap_master] $final_dir/$::env(DESIGN).v

# ----------------------------------------------------------------------------
# Reports on extracted wires
# ----------------------------------------------------------------------------
read_extracted_timing
report_stage_timing
report_worst_paths 20
report_placement_figures
set banks [lmap inst [[ord::get_db_block] getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
report_top_clock_figures [list $core_clock $ring_clock] $banks $::env(BANK_CLOCK)
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/$stage.electrical.rpt
