# ============================================================================
# bank_views.tcl   Abstract and slow timing model of the placed bank
# ============================================================================

source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/bank/settings.tcl

# One corner in this session, so that the model keeps that corner's delays
read_libraries
read_db $::env(BANK_DB)
read_sdc $::env(SDC_FILE)
set_design_context
estimate_parasitics -placement

write_abstract_lef -bloat_occupied_layers $results_dir/hme_bank.lef
write_timing_model -library_name hme_bank_ss -cell_name hme_bank $results_dir/hme_bank_ss.lib
