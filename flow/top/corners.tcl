# ============================================================================
# corners.tcl   Slow and fast corners with the bank's own views
# ============================================================================

# Each corner reads the bank's view of that corner, and the memory's
# typical view serves both.
proc read_corner_libraries {} {
  define_corners slow fast
  foreach corner {slow fast} {
    set tag [string toupper $corner]
    foreach lib [concat $::env(${tag}_LIBS) $::env(MEMORY_LIB) $::env(${tag}_BANK_LIB)] {
      read_liberty -corner $corner $lib
    }
  }
}

# The scan outputs are free in the flow, but keep their functional bound,
# which counts from the launching register.
proc bound_scan_outputs {} {
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_max_delay $::scan_output_bound -ignore_clock_latency -to [get_ports $::scan_outputs]
  }
}

proc open_corner_stage {previous} {
  read_corner_libraries
  read_db $::results_dir/$previous.odb
  read_constraints
  bound_scan_outputs
  set_design_context
}

# One corner alone, as sign-off times it: the port budgets then count from
# the register nearest the mean clock arrival at that corner.
proc open_single_corner_stage {previous corner} {
  set tag [string toupper $corner]
  foreach lib [concat $::env(${tag}_LIBS) $::env(MEMORY_LIB) $::env(${tag}_BANK_LIB)] {
    read_liberty $lib
  }
  read_db $::results_dir/$previous.odb
  read_constraints
  bound_scan_outputs
  set_design_context

  read_spef $::results_dir/$previous.spef
  read_constraints
  bound_scan_outputs
}

# The routed stages take their parasitics from the open extractor that
# sign-off runs, on the stage's DEF. The router's own extraction read the
# long port wires and the clock's port net a few percent lighter on the
# same layout, and hid a 5 ps setup miss at a port. This replaces the
# common procedure for the top's stages.
proc read_extracted_parasitics {} {
  set def  $::results_dir/$::stage.extract.def
  set spef $::results_dir/$::stage.spef
  write_def $def
  set ::env(EXTRACT_DEF)  $def
  set ::env(EXTRACT_SPEF) $spef
  file delete $spef
  exec openroad -no_init -threads $::env(THREADS) -exit $::env(FLOW_DIR)/top/extract.tcl \
    >& $::results_dir/logs/$::stage.extract.log
  file delete $def
  read_spef $spef
}

# Extraction of the routed wires, with the constraints read again on them so
# that the port budgets count from the routed tree's mean clock arrival
proc read_extracted_timing {} {
  read_extracted_parasitics
  read_constraints
  bound_scan_outputs
}
