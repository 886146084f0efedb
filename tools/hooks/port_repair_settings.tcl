# ============================================================================
# port_repair_settings.tcl   Setup sizing that may grow cells on the ports
# ============================================================================

# The last sizing at the slow corner stopped with the reference bus's input
# drivers at BUFx2, since the repair weighs area against slack (RSZ-9933).
# On these few paths area counts for little.
set_opt_config -area_per_period 20
