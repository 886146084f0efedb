# ============================================================================
# detail_place_report.tcl   Failing paths by cause after placement
# ============================================================================

# The list tells for each register whether logic, wire or skew costs the
# time, which shows which paths need an RTL change.
report_failing_paths -format tsv -slack_max 0 -file $::reports_dir/$::stage.failing.tsv
