# ============================================================================
# eco_route.tcl   Incremental routing of the cells that an ECO touched
# ============================================================================

# Place and master of every cell
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  }
  return $states
}

# Cells whose master changed since a snapshot of cell_states
proc resized_cells {before} {
  set resized 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 2] ne [[$inst getMaster] getName]} {
      incr resized
    }
  }
  return $resized
}

# The wires of every net at a new, moved or resized cell are taken out, so
# that the router joins their pins afresh. Global routing must have been
# started incrementally. Returns the number of nets routed again.
proc route_changed_cells {before} {
  set block [ord::get_db_block]
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
        && [dict get $before $name] eq [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set changed [$net getName] $net
      }
    }
  }
  dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental

  lassign [split $::signal_layers -] bottom_layer top_layer
  detailed_route -output_drc $::reports_dir/$::stage.drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
  run_hook detail_route_checks required

  set antennas [check_antennas -report_file $::reports_dir/$::stage.antenna.rpt]
  puts "antenna violations: $antennas"
  return [dict size $changed]
}
