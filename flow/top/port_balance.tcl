# ============================================================================
# port_balance.tcl   Buffer changes on the input ports' last misses
# ============================================================================

source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/top/settings.tcl
source $::env(FLOW_DIR)/top/corners.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/top/eco_route.tcl
set ::clock_tree_built 1
open_corner_stage 5_5_setup
read_spef -corner slow $results_dir/5_5_setup.spef
read_spef -corner fast $results_dir/5_5_setup.spef
read_constraints
bound_scan_outputs

# An input port's path launches from the late clock arrival of the mean
# register and is captured on the early arrival of its flop for setup, and
# the other way round for hold. With the derates on the whole insertion,
# the long input runs of the reference bus must be fast at the slow corner
# and slow at the fast one, and each corner's repair alone leaves a few
# ends short at the other.
# Both corners are loaded here, and the shared reference register's offset
# from each corner's mean turns the session's slacks into those of one
# corner alone, as sign-off times them.
proc measure_offsets {} {
  set reference_name [get_full_name [lindex [at_mean_arrival $::core_clock] 3]]
  foreach corner {slow fast} {
    lassign [clock_arrival $reference_name $corner] early late
    set ::offset($corner) [expr {($early + $late) / 2 - [mean_clock_arrival $::core_clock $corner]}]
  }
  puts [format "port balance: reference %s, %+.1f ps at the slow corner, %+.1f ps at the fast one" \
    $reference_name $::offset(slow) $::offset(fast)]
}

# Slack of the worst path to one end at one corner alone: setup at the
# slow corner, hold at the fast one
proc port_slack {endpoint side} {
  if {$side eq "setup"} {
    set ends [find_timing_paths -to $endpoint -path_delay max -scenes slow -group_path_count 1]
    return [expr {[get_property [lindex $ends 0] slack] + $::offset(slow)}]
  }
  set ends [find_timing_paths -to $endpoint -path_delay min -scenes fast -group_path_count 1]
  return [expr {[get_property [lindex $ends 0] slack] - $::offset(fast)}]
}

# Buffers with one load on the worst path to an end, from the end back
proc path_buffers {endpoint} {
  set ends [find_timing_paths -to $endpoint -path_delay max -scenes slow -group_path_count 1]
  set cells {}
  foreach point [get_property [lindex $ends 0] points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set inst [$pin instance]
    set master [[$inst cell] name]
    if {[string match BUF* $master] && [llength [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]] == 1} {
      set cells [linsert $cells 0 $inst]
    }
  }
  return $cells
}

# Threshold flavours from slowest to fastest, and buffer drives from
# weakest to strongest
set flavours {R L SL}
set drives {2 3 4 4f 5 6f 8 10 12 12f}

proc allowed {master} {
  if {[get_lib_cells -quiet */$master] eq ""} {
    return 0
  }
  foreach pattern $::env(DONT_USE) {
    if {[string match $pattern $master]} {
      return 0
    }
  }
  return 1
}

# The next master one step along a scale (vt or drive), or ""
proc next_master {master scale step} {
  if {![regexp {^BUFx([0-9]+f?)_ASAP7_75t_(R|L|SL)$} $master -> drive flavour]} {
    return ""
  }
  if {$scale eq "vt"} {
    set index [expr {[lsearch $::flavours $flavour] + $step}]
    set candidate BUFx${drive}_ASAP7_75t_[lindex $::flavours $index]
  } else {
    set index [expr {[lsearch $::drives $drive] + $step}]
    set candidate BUFx[lindex $::drives $index]_ASAP7_75t_$flavour
  }
  if {$index < 0 || ($scale eq "vt" && $index >= [llength $::flavours])
      || ($scale eq "drive" && $index >= [llength $::drives]) || ![allowed $candidate]} {
    return ""
  }
  return $candidate
}

# ----------------------------------------------------------------------------
# Moves
# ----------------------------------------------------------------------------
# A setup miss takes faster or stronger buffers along its path while hold
# keeps its margin, and a hold miss slower or weaker ones while setup keeps
# its. A hold miss with no buffer left to slow gets a buffer of its own
# where setup has room for it. Hold is held to a wider margin, since
# sign-off read the fast corner's hold of these paths up to 9 ps below the
# flow (run hme_top-full3). A threshold swap keeps the footprint; a new
# drive or buffer is placed and routed again below.
set inputs [get_ports -quiet [lmap port [all_inputs] {
  expr {[get_full_name $port] in [list $core_clock $ring_clock] ? [continue] : $port}
}]]
set before [cell_states]
global_route -start_incremental
set margins(setup) $port_balance_margin
set margins(hold)  $port_balance_hold_margin

# A buffer of the weakest drive and slowest threshold beside the flip-flop,
# for a hold miss whose path has no buffer left to slow
proc insert_hold_buffer {endpoint} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [$block findInst [get_full_name [$endpoint instance]]]
  lassign [$inst getLocation] x y
  incr ::inserted
  insert_buffer -buffer_cell $::port_hold_buffer -load_pins [list [get_full_name $endpoint]] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name port_hold_$::inserted -net_name port_hold_net_$::inserted
}
set inserted 0

# Moves along the given scales on every input end short of its margin
proc balance_ports {inputs scales} {
  set moves 0
  foreach {side path_delay scene step guard} {setup max slow 1 hold hold min fast -1 setup} {
    set limit [expr {$side eq "setup" ? $::margins(setup) - $::offset(slow) : $::margins(hold) + $::offset(fast)}]
    set ends [find_timing_paths -from $inputs -path_delay $path_delay -scenes $scene \
      -slack_max $limit -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
    foreach end $ends {
      set endpoint [get_property $end endpoint]
      foreach inst [path_buffers $endpoint] {
        foreach scale [lsearch -all -inline -not $scales insert] {
          while {[port_slack $endpoint $side] < $::margins($side)} {
            set old [[$inst cell] name]
            set new [next_master $old $scale $step]
            if {$new eq ""} {
              break
            }
            set before_slack [port_slack $endpoint $side]
            replace_cell [get_full_name $inst] $new
            if {[port_slack $endpoint $side] <= $before_slack
                || [port_slack $endpoint $guard] < $::margins($guard)} {
              replace_cell [get_full_name $inst] $old
              break
            }
            incr moves
          }
        }
      }
      if {$side eq "hold" && "insert" in $scales && [port_slack $endpoint hold] < $::margins(hold)
          && [port_slack $endpoint setup] >= $::port_insert_setup_room} {
        insert_hold_buffer $endpoint
        incr moves
      }
      puts [format "port balance: %s %s %.1f ps, %s %.1f ps" [get_full_name $endpoint] \
        $side [port_slack $endpoint $side] $guard [port_slack $endpoint $guard]]
    }
  }
  return $moves
}

# Port ends still under the move margin after the swaps: the gates that
# drive the end through single-load nets are moved beside it, up to
# port_move_depth of them, so that the last gate with several loads drives
# the long wire. The slew of that wire sets the setup time of a clock
# gate's enable. Moving the end's driver alone can leave a weak gate before
# it on the long wire, so every move is judged below. Returns a dictionary
# from each moved end to the old places of its gates.
proc end_chain {endpoint} {
  set ends [find_timing_paths -to $endpoint -path_delay max -scenes slow -group_path_count 1]
  set chain {}
  foreach point [lreverse [get_property [lindex $ends 0] points]] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
    if {[llength $loads] != 1 || [llength $chain] >= $::port_move_depth} {
      break
    }
    lappend chain [get_full_name [$pin instance]]
  }
  return $chain
}

proc move_end_chains {inputs} {
  set block [ord::get_db_block]
  set ends [find_timing_paths -from $inputs -path_delay max -scenes slow \
    -slack_max [expr {$::port_move_margin - $::offset(slow)}] -group_path_count 100 -endpoint_path_count 1]

  # Slacks and chains first, since a moved gate's wires lose their parasitics
  set plans {}
  foreach end $ends {
    set endpoint [get_property $end endpoint]
    dict set plans [get_full_name $endpoint] [list $endpoint [port_slack $endpoint setup] [end_chain $endpoint]]
  }

  set moved {}
  dict for {end_name plan} $plans {
    lassign $plan endpoint old_slack chain
    set load_inst [$block findInst [get_full_name [$endpoint instance]]]
    lassign [$load_inst getLocation] x y
    set places {}
    foreach name $chain {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [$inst isFixed] || [dict exists $::chain_cells $name]} {
        continue
      }
      dict set ::chain_cells $name 1
      dict set places $name [$inst getLocation]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
    if {[dict size $places] == 0} {
      continue
    }
    dict set moved $end_name [list $old_slack $places $endpoint]
    puts "port balance: [join [dict keys $places] {, }] moved beside $end_name"
  }
  return $moved
}

# A move stays only where the end's setup grew and its hold kept the margin
proc restore_worse_moves {moved} {
  set block [ord::get_db_block]
  set restored 0
  dict for {end_name record} $moved {
    lassign $record old_slack places endpoint
    set setup [port_slack $endpoint setup]
    set hold [port_slack $endpoint hold]
    if {$setup > $old_slack && $hold >= $::margins(hold)} {
      puts [format "port balance: move kept at %s, setup %.1f ps from %.1f ps" $end_name $setup $old_slack]
      continue
    }
    dict for {name place} $places {
      set inst [$block findInst $name]
      $inst setLocation {*}$place
      $inst setPlacementStatus PLACED
    }
    incr restored
    puts [format "port balance: move undone at %s, setup %.1f ps from %.1f ps, hold %.1f ps" \
      $end_name $setup $old_slack $hold]
  }
  return $restored
}
set chain_cells {}

measure_offsets
set moves [balance_ports $inputs {vt drive insert}]
puts "port balance: $moves moves"

source $::env(FLOW_DIR)/common/supplies.tcl
detailed_placement
check_placement -verbose
set rerouted [route_changed_cells $before]
puts "port balance: [resized_cells $before] cells changed, $rerouted nets routed again"

# The new drives' wires move the slacks a little. Threshold swaps alone
# mend what they moved, on the extracted wires, with no wire changed.
save_stage
read_extracted_timing
measure_offsets
set moves [balance_ports $inputs {vt}]
puts "port balance: $moves threshold swaps on the routed changes"

# Moves, then their routing and extraction, and the same again for the
# moves that did not help
proc route_moves {what} {
  global_route -start_incremental
  source $::env(FLOW_DIR)/common/supplies.tcl
  detailed_placement
  check_placement -verbose
  set rerouted [route_changed_cells $::before]
  puts "port balance: $rerouted nets routed again after the $what"
  save_stage
  read_extracted_timing
  measure_offsets
}

set before [cell_states]
set moved [move_end_chains $inputs]
if {[dict size $moved] > 0} {
  route_moves moves
  set before [cell_states]
  if {[restore_worse_moves $moved] > 0} {
    route_moves "undone moves"
  }
  set moves [balance_ports $inputs {vt}]
  puts "port balance: $moves threshold swaps after the moves"
}

save_stage
read_extracted_timing
report_stage_timing
report_worst_paths 20
