# ============================================================================
# taps.tcl   Taps and end caps in the spine rows
# ============================================================================

source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/top/settings.tcl
open_stage 2_2_banks

# The rows already stop short of the banks, so no row is cut here.
tapcell -tapcell_master $tap_master -endcap_master $tap_master \
  -distance $tap_distance -halo_width_x 0 -halo_width_y 0

save_stage
