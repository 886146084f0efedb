# ============================================================================
# top_repair_settings.tcl   Setup repair that closes the reachable ends
# ============================================================================

# The reset paths to the top's output ports stay out of reach at placement.
# Without this setting the repair stops at them and leaves other ends open.
set_opt_config -close_reachable 1
