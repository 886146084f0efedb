# ============================================================================
# report.tcl   Placement figures, worst paths and congestion
# ============================================================================

# Worst late paths with their start, end and logic depth (cells on the path)
proc report_worst_paths {count} {
  set fp [open $::reports_dir/$::stage.paths w]
  puts $fp [format "%9s %5s  %-50s %s" slack_ps depth startpoint endpoint]
  foreach end [find_timing_paths -path_delay max -group_path_count $count \
                 -endpoint_path_count 1 -sort_by_slack] {
    set cells {}
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      set inst [get_full_name [$pin instance]]
      if {$inst ne "" && $inst ni $cells} {
        lappend cells $inst
      }
    }
    puts $fp [format "%9.1f %5d  %-50s %s" [get_property $end slack] \
      [expr {max(0, [llength $cells] - 1)}] \
      [get_full_name [get_property $end startpoint]] \
      [get_full_name [get_property $end endpoint]]]
  }
  close $fp
}

proc report_placement_figures {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  array set area {cells 0.0 taps 0.0 macros 0.0}
  array set count {cells 0 taps 0 macros 0 buffers 0 registers 0 SLVT 0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set kind macros
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      set kind taps
    } else {
      set kind cells
      if {[string match *_ASAP7_75t_SL $name]} { incr count(SLVT) }
      if {[regexp {^(BUF|HB)} $name]} { incr count(buffers) }
      if {[regexp {^(DFF|SDF)} $name]} { incr count(registers) }
    }
    incr count($kind)
    set area($kind) [expr {$area($kind) + $size}]
  }
  set fp [open $::reports_dir/$::stage.figures w]
  puts $fp [format "core_area_um2     %10.1f" $core_area]
  puts $fp [format "cells             %10d" $count(cells)]
  puts $fp [format "cell_area_um2     %10.1f" $area(cells)]
  puts $fp [format "registers         %10d" $count(registers)]
  puts $fp [format "buffers           %10d" $count(buffers)]
  puts $fp [format "slvt_pct          %10.1f" [expr {100.0 * $count(SLVT) / max(1, $count(cells))}]]
  puts $fp [format "taps              %10d" $count(taps)]
  puts $fp [format "macros            %10d" $count(macros)]
  puts $fp [format "utilization_pct   %10.1f" \
    [expr {100.0 * ($area(cells) + $area(taps) + $area(macros)) / $core_area}]]
  close $fp
  report_design_area
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::reports_dir/$::stage.electrical.rpt
}

# Congestion from a global route that is not kept. Gcells over capacity are
# listed in the report file.
proc report_congestion {} {
  set file $::reports_dir/$::stage.congestion.rpt
  global_route -allow_congestion -congestion_report_file $file -verbose
}
