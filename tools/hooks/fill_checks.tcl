# ============================================================================
# fill_checks.tcl   Router rule check of the filled layout
# ============================================================================

set drc_file $::reports_dir/$::stage.drc.rpt
detailed_route -check_only -output_drc $drc_file -verbose 0
set fp [open $drc_file r]
set markers [regexp -all -line {^violation type} [read $fp]]
close $fp
set fp [open $::reports_dir/$::stage.route_checks w]
puts $fp [format "router_markers    %d" $markers]
close $fp
puts "router markers after fill: $markers"
