# ============================================================================
# corner_report.tcl   Final timing at one corner alone
# ============================================================================

source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/top/settings.tcl
source $::env(FLOW_DIR)/top/corners.tcl
source $::env(FLOW_DIR)/common/report.tcl
set ::clock_tree_built 1

# Sign-off times each corner in a session of its own, with the port budgets
# counting from that corner's mean clock arrival. The final stage loads
# both corners and shares one reference register between them, so these
# reports are the flow's figures to compare with sign-off.
set corner [dict get {6_3_slow slow 6_3_fast fast} $stage]
open_single_corner_stage 6_2_final $corner
report_stage_timing
report_worst_paths 20
