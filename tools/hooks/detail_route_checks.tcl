# ============================================================================
# detail_route_checks.tcl   Wiring check and router markers after routing
# ============================================================================

# The checker traces the metal of every net for opens and dead ends, and
# the count of markers that the router left goes to the stage's report.
set wiring_faults [check_wiring]
set markers [finish_route]
set fp [open $::reports_dir/$::stage.route_checks w]
puts $fp [format "wiring_faults     %d" $wiring_faults]
puts $fp [format "router_markers    %d" $markers]
close $fp
