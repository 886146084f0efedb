# ============================================================================
# gds.tcl   GDS of the routed top with the banks' and cells' layouts
# ============================================================================

source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/top/settings.tcl
read_db $results_dir/6_2_final.odb

set gds_file   $results_dir/final/$::env(DESIGN).gds
set gds_tech   $::env(PLATFORM_DIR)/KLayout/asap7.lyt
set gds_cells  [concat $::env(CELL_GDS) $::env(BANK_GDS)]
run_hook write_gds required
