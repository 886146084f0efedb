# ============================================================================
# move_end_drivers.tcl   Single-gate port move of release 1.0.1
# ============================================================================

# The port balance stage (flow/top/port_balance.tcl) of commit 85f6871 held
# this procedure and moved three gates with it in the layout of release
# 1.0.1 (run top_route_8). It is kept outside the build and CI, since the
# stage now moves the whole single-load chain and judges each move.

# Port ends still under the move margin after the swaps: a gate that drives
# the end alone is moved beside it, since the slew of that wire sets the
# setup time of a clock gate's enable. Returns the number of gates moved.
proc move_end_drivers {inputs} {
  set block [ord::get_db_block]
  set moved 0
  set ends [find_timing_paths -from $inputs -path_delay max -scenes slow \
    -slack_max [expr {$::port_move_margin - $::offset(slow)}] -group_path_count 100 -endpoint_path_count 1]
  foreach end $ends {
    set endpoint [get_property $end endpoint]
    set net [get_nets -of_objects $endpoint]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $loads] != 1 || [llength $driver] != 1} {
      continue
    }
    set load_inst [$block findInst [get_full_name [$endpoint instance]]]
    set driver_inst [$block findInst [get_full_name [$driver instance]]]
    if {$driver_inst eq "NULL" || [$driver_inst isFixed]} {
      continue
    }
    lassign [$load_inst getLocation] x y
    $driver_inst setLocation $x $y
    $driver_inst setPlacementStatus PLACED
    incr moved
    puts "port balance: [$driver_inst getName] moved beside [get_full_name $endpoint]"
  }
  return $moved
}
