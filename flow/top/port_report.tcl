# ============================================================================
# port_report.tcl   Timing of sample input ports at one corner
# ============================================================================

# The flow's own timing of each sample port, one corner alone as the final
# corner reports time it, for the read-back of the timing views. Every port
# gets its worst late and early path for a rising and a falling input.
source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/top/settings.tcl
source $::env(FLOW_DIR)/top/corners.tcl
set ::clock_tree_built 1
open_single_corner_stage 6_2_final $::env(VIEW_CORNER)

set part $reports_dir/$stage.part
set fp [open $reports_dir/$stage.json w]
puts $fp "\{\"corner\": \"$::env(VIEW_CORNER)\", \"paths\": \["
set first 1
foreach port $::env(SAMPLE_PORTS) {
  foreach delay {max min} {
    foreach edge {rise fall} {
      report_checks -${edge}_from [get_ports $port] -path_delay $delay -format json -fields {slew} > $part
      set part_fp [open $part]
      set text [string trim [read $part_fp]]
      close $part_fp
      puts $fp [format "%s\{\"port\": \"%s\", \"delay\": \"%s\", \"edge\": \"%s\", \"report\": %s\}" \
        [expr {$first ? "" : ","}] $port $delay $edge $text]
      set first 0
    }
  }
}
puts $fp "\]\}"
close $fp
file delete $part
