# ============================================================================
# abstract.tcl   Abstract LEF of the routed bank
# ============================================================================

source $::env(FLOW_DIR)/common/stage.tcl
read_db $results_dir/6_2_final.odb

# The top routes over the bank on M7 alone, so every layer that the bank
# uses is closed over its whole area, its pins aside.
write_abstract_lef -bloat_occupied_layers $results_dir/views/$::env(DESIGN).lef
