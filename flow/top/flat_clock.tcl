# ============================================================================
# flat_clock.tcl   Flat slack and clock skew across top and banks
# ============================================================================

# Both final netlists are linked into one design, and each bank copy reads
# the bank's extracted wires, so that the clock is traced from the top's
# port to every flip-flop inside the banks. A session holds one corner and
# one mode, because with two corners loaded the timer mixes their clock
# latencies.
source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/top/settings.tcl
source $::env(FLOW_DIR)/common/report.tcl

set corner $::env(CORNER)
set mode   $::env(MODE)

# ----------------------------------------------------------------------------
# Design and parasitics
# ----------------------------------------------------------------------------
read_libraries $corner
read_verilog $::env(BANK_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $::env(DESIGN)

read_spef $::env(TOP_SPEF)
set banks [lsort [lmap cell [get_cells u_bank*] {get_full_name $cell}]]
if {[llength $banks] != 8} {
  error "[llength $banks] bank instances found, 8 expected"
}
foreach bank $banks {
  read_spef -path $bank $::env(BANK_SPEF)
}

# A loaded net that no file describes would be timed without wires, so
# every driver with a load must be annotated. Outputs that drive nothing
# (unused carry outputs of adders, mostly) have no wires to annotate.
set fp [open $reports_dir/$stage.annotation w]
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
puts $fp $annotation
if {![regexp {(\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {(\d+) partially unannotated drivers} $annotation -> partial]} {
  error "parasitic annotation report not understood, see $reports_dir/$stage.annotation"
}
set loaded {}
set listed 0
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string trim $line]
  if {[string match "*partially unannotated*" $name]} {
    break
  }
  if {$name eq ""} {
    continue
  }
  incr listed
  # An unused input port has no wire in the extraction
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [get_ports -quiet $name]
  }
  if {![llength $pin]} {
    error "unannotated driver $name not found in the design"
  }
  if {[llength [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]]} {
    lappend loaded $name
  }
}
if {$listed != $unannotated} {
  error "$unannotated unannotated drivers counted, $listed listed"
}
puts $fp [format "loaded unannotated drivers %d, partly annotated %d, unloaded %d" \
  [llength $loaded] $partial [expr {$unannotated - [llength $loaded]}]]
close $fp
if {[llength $loaded] || $partial} {
  error "[llength $loaded] loaded drivers without parasitics ([lrange $loaded 0 2]) and $partial partly annotated"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set scene [lindex [lmap item [sta::scenes] {$item name}] 0]

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
# Paths between registers (flip-flops, clock gates and macros) are counted
# apart from those that start or end at a port, whose budgets the top's own
# sign-off judges.
set register_paths [list -from [all_registers -clock_pins] -to [all_registers -data_pins]]

proc register_slack {kind} {
  set ends [find_timing_paths -path_delay $kind {*}$::register_paths -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    error "no $kind path between registers"
  }
  tcl::mathfunc::min {*}[lmap end $ends {get_property $end slack}]
}

proc register_negative_slack {kind} {
  set total 0.0
  foreach end [find_timing_paths -path_delay $kind {*}$::register_paths -slack_max 0 \
                 -group_path_count 1000000 -endpoint_path_count 1] {
    set total [expr {$total + [get_property $end slack]}]
  }
  return $total
}

set figures [list \
  wns_ps               [worst_slack -max] \
  tns_ps               [total_negative_slack -max] \
  hold_ps              [worst_slack -min] \
  hold_tns_ps          [total_negative_slack -min] \
  register_wns_ps      [register_slack max] \
  register_tns_ps      [register_negative_slack max] \
  register_hold_ps     [register_slack min] \
  register_hold_tns_ps [register_negative_slack min]]

# ----------------------------------------------------------------------------
# Clock arrivals of the core clock's flip-flops
# ----------------------------------------------------------------------------
set groups {}
foreach pin [all_registers -clock $core_clock -edge_triggered -clock_pins] {
  set cell_name [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $cell_name] || [string match fakeregfile* $cell_name]} {
    continue
  }
  set level top
  regexp {^(u_bank\d+)/} [get_full_name $pin] -> level
  dict lappend groups $level $pin
  dict lappend groups all $pin
  if {$level ne "top"} {
    dict lappend groups banks $pin
  }
}

set fp [open $reports_dir/$stage.clock w]
puts $fp [format "%-8s %7s %9s %9s %9s %8s %11s" group flops min_ps mean_ps max_ps skew_ps derated_ps]
set bank_skew 0.0
set bank_worst ""
foreach group [concat top $banks banks all] {
  if {![dict exists $groups $group]} {
    error "no $core_clock flip-flop in $group"
  }
  set arrivals [clock_arrival_figures [dict get $groups $group] $scene]
  dict with arrivals {
    puts $fp [format "%-8s %7d %9.1f %9.1f %9.1f %8.1f %11.1f" $group $count $low $mean $high $skew $derated]
    if {$group in $banks && $skew > $bank_skew} {
      set bank_skew $skew
      set bank_worst $group
    }
    switch $group {
      top     {lappend figures top_flops $count top_skew_ps $skew}
      banks   {lappend figures bank_flops $count}
      all     {lappend figures flops $count skew_ps $skew derated_skew_ps $derated}
    }
  }
}
close $fp
lappend figures bank_skew_ps $bank_skew worst_skew_bank $bank_worst

set fp [open $reports_dir/$stage.summary w]
puts $fp [format "%-22s %s" mode $mode]
puts $fp [format "%-22s %s" corner $corner]
foreach {key value} $figures {
  if {[string match *_ps $key]} {
    set value [format %.1f $value]
  }
  puts $fp [format "%-22s %s" $key $value]
}
close $fp

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------
report_worst_paths 20
set file $reports_dir/$stage.timing.rpt
report_checks -path_delay max -group_path_count 1 -digits 1 > $file
report_checks -path_delay min -group_path_count 1 -digits 1 >> $file
report_checks -path_delay max {*}$register_paths -group_path_count 1 -digits 1 >> $file
report_checks -path_delay min {*}$register_paths -group_path_count 1 -digits 1 >> $file
