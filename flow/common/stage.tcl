# ============================================================================
# stage.tcl   Opening, saving and reporting of layout stages
# ============================================================================

set results_dir $::env(RESULTS_DIR)
set reports_dir $results_dir/reports
set stage       $::env(STAGE)

set_thread_count $::env(THREADS)

# Libraries of one corner, or of several named corners (slow, typical, fast).
# The macro's typical view serves every corner.
proc read_libraries {{corners slow}} {
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    foreach lib [concat $::env([string toupper $corner]_LIBS) $::env(MACRO_LIB)] {
      if {[llength $corners] > 1} {
        read_liberty -corner $corner $lib
      } else {
        read_liberty $lib
      }
    }
  }
}

# Wire values, cell choices and layers of the level, once the design is in
proc set_design_context {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  set_dont_use $::env(DONT_USE)
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# Behind the tree the clocks are propagated, and the port delays count
# from the mean clock arrival, so the constraints are read once the tree
# stands. A level that names its test pins then has them left free, so
# that the scan paths get timed and repaired in the one flow mode.
proc read_constraints {} {
  read_sdc $::env(SDC_FILE)
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
    if {[info exists ::test_pins]} {
      free_test_pins
    }
  }
}

proc free_test_pins {} {
  unset_case_analysis [get_ports $::test_pins]
  set inputs [get_ports $::scan_inputs]
  set outputs [get_ports $::scan_outputs]
  unset_path_exceptions -from $inputs
  unset_path_exceptions -to $outputs
  set outside [at_mean_arrival $::scan_clock]
  set_input_delay  {*}$outside -max $::scan_port_delay $inputs
  set_input_delay  {*}$outside -min 0 $inputs
  set_output_delay {*}$outside -max $::scan_port_delay $outputs
  set_output_delay {*}$outside -min 0 $outputs
}

proc open_stage {previous {corners slow}} {
  read_libraries $corners
  read_db $::results_dir/$previous.odb
  read_constraints
  set_design_context
}

proc save_stage {} {
  write_db  $::results_dir/$::stage.odb
  write_def $::results_dir/$::stage.def
}

# Hooks hold commands that only one tool has. A missing hook is skipped,
# unless the stage cannot do without it.
proc run_hook {name {need optional}} {
  set hook $::env(HOOKS_DIR)/$name.tcl
  if {[file exists $hook]} {
    uplevel #0 [list source $hook]
  } elseif {$need eq "required"} {
    error "hook $name is missing from $::env(HOOKS_DIR)"
  }
}

# Parasitics of the routed wires, one extraction for every corner since
# the kit has one set of rules
proc read_extracted_parasitics {} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef $::results_dir/$::stage.spef
  write_spef $spef
  read_spef $spef
}

proc report_extracted_timing {} {
  read_extracted_parasitics
  report_stage_timing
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
  set scenes [lmap scene [sta::scenes] {$scene name}]
  if {[llength $scenes] > 1} {
    foreach scene $scenes {
      puts $summary [format "wns_ps_%s %.1f" $scene [worst_slack -max -scene $scene]]
      puts $summary [format "tns_ps_%s %.1f" $scene [total_negative_slack -max -scene $scene]]
      puts $summary [format "hold_ps_%s %.1f" $scene [worst_slack -min -scene $scene]]
      puts $summary [format "hold_tns_ps_%s %.1f" $scene [total_negative_slack -min -scene $scene]]
    }
  }
  close $summary
  puts [format "Timing at %s: WNS %.1f ps, TNS %.1f ps, hold %.1f ps" $::stage $wns $tns $hold]
}
