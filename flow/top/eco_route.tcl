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

# Figure of the stage's routing checks (markers or faults)
proc route_check {figure} {
  set fp [open $::reports_dir/$::stage.route_checks]
  set text [read $fp]
  close $fp
  set key [dict get {markers router_markers faults wiring_faults} $figure]
  if {![regexp -line "^$key +(\\d+)\$" $text -> count]} {
    error "no $key in $::reports_dir/$::stage.route_checks"
  }
  return $count
}

# Signal nets named by the markers of a router report
proc marker_nets {report} {
  set fp [open $report]
  set nets {}
  foreach line [split [read $fp] \n] {
    foreach {-> name} [regexp -all -inline {net:(\S+)} $line] {
      if {$name ni $nets} {
        lappend nets $name
      }
    }
  }
  close $fp
  return $nets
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

  # A marker that the router gives up on in its windows is routed again
  # from the pins, with only the nets that the marker names taken out.
  for {set round 1} {$round <= 3 && [route_check markers] > 0} {incr round} {
    set nets [marker_nets $::reports_dir/$::stage.drc.rpt]
    puts "eco: [route_check markers] markers left, round $round routes [llength $nets] nets again: $nets"
    global_route -start_incremental
    foreach name $nets {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    detailed_route -output_drc $::reports_dir/$::stage.drc.rpt \
      -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
    run_hook detail_route_checks required
  }

  set antennas [check_antennas -report_file $::reports_dir/$::stage.antenna.rpt]
  puts "antenna violations: $antennas"
  return [dict size $changed]
}
