# ============================================================================
# gds.tcl   GDS of the routed bank with the kit's cell layouts
# ============================================================================

source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/bank/settings.tcl
read_db $results_dir/6_2_final.odb

set gds_file   $results_dir/final/$::env(DESIGN).gds
set gds_tech   $::env(PLATFORM_DIR)/KLayout/asap7.lyt
set gds_cells  $::env(CELL_GDS)
run_hook write_gds required
