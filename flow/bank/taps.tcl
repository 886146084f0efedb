# ============================================================================
# taps.tcl   Row cuts around the macros, taps and end caps
# ============================================================================

source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/bank/settings.tcl
open_stage 2_3_pins

# The tap cell also ends every row piece, so that the short rows beside the
# macro columns have a tap at both ends.
tapcell -tapcell_master $tap_master -endcap_master $tap_master \
  -distance $tap_distance -halo_width_x $tap_row_halo -halo_width_y $tap_row_halo

save_stage
