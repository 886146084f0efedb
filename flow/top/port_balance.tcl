# ============================================================================
# port_balance.tcl   Threshold swaps on the input ports' last misses
# ============================================================================

source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/top/settings.tcl
source $::env(FLOW_DIR)/top/corners.tcl
source $::env(FLOW_DIR)/common/report.tcl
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
# from each corner's mean turns the session's slacks into sign-off's.
set reference_name [get_full_name [lindex [at_mean_arrival $core_clock] 3]]
foreach corner {slow fast} {
  lassign [clock_arrival $reference_name $corner] early late
  set offset($corner) [expr {($early + $late) / 2 - [mean_clock_arrival $core_clock $corner]}]
}
puts [format "port balance: reference %s, %+.1f ps at the slow corner, %+.1f ps at the fast one" \
  $reference_name $offset(slow) $offset(fast)]

# Sign-off's slack of the worst path to one end: setup at the slow corner,
# hold at the fast one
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

# Threshold flavours from slowest to fastest
set flavours {R L SL}
proc swap_flavour {inst step} {
  set master [[$inst cell] name]
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> base flavour]} {
    return ""
  }
  set index [expr {[lsearch $::flavours $flavour] + $step}]
  if {$index < 0 || $index >= [llength $::flavours]} {
    return ""
  }
  set target $base[lindex $::flavours $index]
  if {[get_lib_cells -quiet */$target] eq ""} {
    return ""
  }
  replace_cell [get_full_name $inst] $target
  return $master
}

# ----------------------------------------------------------------------------
# Swaps
# ----------------------------------------------------------------------------
# A setup miss takes faster cells along its path while hold keeps its
# margin, and a hold miss slower ones while setup keeps its. A swap keeps
# the cell's footprint and pins, so no wire changes.
set inputs [get_ports -quiet [lmap port [all_inputs] {
  expr {[get_full_name $port] in [list $core_clock $ring_clock] ? [continue] : $port}
}]]
set swaps 0
set margin $port_balance_margin
foreach {side path_delay scene step guard} {setup max slow 1 hold hold min fast -1 setup} {
  set limit [expr {$side eq "setup" ? $margin - $offset(slow) : $margin + $offset(fast)}]
  set ends [find_timing_paths -from $inputs -path_delay $path_delay -scenes $scene \
    -slack_max $limit -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
  foreach end $ends {
    set endpoint [get_property $end endpoint]
    foreach inst [path_buffers $endpoint] {
      if {[port_slack $endpoint $side] >= $margin} {
        break
      }
      set before_slack [port_slack $endpoint $side]
      set old [swap_flavour $inst $step]
      if {$old eq ""} {
        continue
      }
      if {[port_slack $endpoint $side] <= $before_slack || [port_slack $endpoint $guard] < $margin} {
        replace_cell [get_full_name $inst] $old
        continue
      }
      incr swaps
    }
    puts [format "port balance: %s %s %.1f ps, %s %.1f ps" [get_full_name $endpoint] \
      $side [port_slack $endpoint $side] $guard [port_slack $endpoint $guard]]
  }
}
puts "port balance: $swaps cells swapped"

save_stage
report_extracted_timing
report_worst_paths 20
