# ============================================================================
# stage.tcl   Opening, saving and reporting of layout stages
# ============================================================================

set results_dir $::env(RESULTS_DIR)
set reports_dir $results_dir/reports
set stage       $::env(STAGE)

set_thread_count $::env(THREADS)

proc read_libraries {} {
  foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIB)] {
    read_liberty $lib
  }
}

# Wire values, cell choices and layers of the level, once the design is in
proc set_design_context {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  set_dont_use $::env(DONT_USE)
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc open_stage {previous} {
  read_libraries
  read_db $::results_dir/$previous.odb
  read_sdc $::env(SDC_FILE)
  set_design_context
}

proc save_stage {} {
  write_db  $::results_dir/$::stage.odb
  write_def $::results_dir/$::stage.def
}

# Hooks hold commands that only one tool has; a missing hook is skipped.
proc run_hook {name} {
  set hook $::env(HOOKS_DIR)/$name.tcl
  if {[file exists $hook]} {
    uplevel #0 [list source $hook]
  }
}

proc report_stage_timing {} {
  set file $::reports_dir/$::stage.timing.rpt
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $file
  report_checks -path_delay min -group_path_count 5 -digits 1 >> $file
  set wns [worst_slack -max]
  set tns [total_negative_slack -max]
  set hold [worst_slack -min]
  set summary [open $::reports_dir/$::stage.summary w]
  puts $summary [format "wns_ps %.1f" $wns]
  puts $summary [format "tns_ps %.1f" $tns]
  puts $summary [format "hold_ps %.1f" $hold]
  close $summary
  puts [format "Timing at %s: WNS %.1f ps, TNS %.1f ps, hold %.1f ps" $::stage $wns $tns $hold]
}
