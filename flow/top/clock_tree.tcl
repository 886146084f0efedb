# ============================================================================
# clock_tree.tcl   Spine trunk, segment taps and ring clock tree
# ============================================================================

source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/top/settings.tcl
source $::env(FLOW_DIR)/top/corners.tcl
source $::env(FLOW_DIR)/top/clock_report.tcl
source $::env(FLOW_DIR)/common/report.tcl
open_corner_stage 3_4_chains

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc place_clock_buffer {name master x y input output} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

proc new_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# Spine rows from the bottom up, and the bank columns
set rows [lsort -real [lmap row [$block getRows] {expr {double([[$row getBBox] yMin]) / $dbu}}]]
set spine_low [lindex $rows 0]
set spine_middle [lindex $rows [expr {[llength $rows] / 2}]]
set banks {}
for {set index 0} {$index < 2 * $bank_columns} {incr index} {
  lappend banks [$block findInst u_bank$index]
}
set columns {}
for {set column 0} {$column < $bank_columns} {incr column} {
  set box [[lindex $banks $column] getBBox]
  lappend columns [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
}

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------
# Placement leaves each gate beside its enable logic, which for the probe
# queues is the crossbar in the middle of the spine, up to 230 um from the
# entries that stand beside their bank. Every gate moves to the middle of
# its flops, so that the tree behind it stays short and the gate hangs on
# the tap of their segment.
set gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  set master [$inst getMaster]
  $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] - [$master getWidth] / 2}] \
                    [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] - [$master getHeight] / 2}]
  lappend gates $inst
}
detailed_placement

# ----------------------------------------------------------------------------
# Core clock trunk
# ----------------------------------------------------------------------------
set port_net [[$block findBTerm $core_clock] getNet]
set sinks [$port_net getITerms]
set half [expr {$bank_columns / 2}]
set centre [expr {([lindex $columns $half-1] + [lindex $columns $half]) / 2}]

set trunk {}
set root_net [new_clock_net core_clock_root]
lappend trunk [place_clock_buffer core_clock_root_buffer $trunk_buffer $centre $spine_low $port_net $root_net]
set taps {}
foreach side {west east} first [list 0 $half] {
  set pair [lrange $columns $first [expr {$first + $half - 1}]]
  set net [new_clock_net core_clock_$side]
  lappend trunk [place_clock_buffer core_clock_${side}_buffer $trunk_buffer \
    [expr {([lindex $pair 0] + [lindex $pair end]) / 2}] $spine_middle $root_net $net]
  foreach x $pair {
    set column [llength $taps]
    set tap [new_clock_net core_clock_tap_$column]
    lappend trunk [place_clock_buffer core_clock_tap_${column}_buffer $trunk_buffer $x $spine_middle $net $tap]
    lappend taps $tap
  }
}

# Each sink moves to the tap of its segment, a bank to that of its column.
set bounds {}
for {set column 1} {$column < $bank_columns} {incr column} {
  lappend bounds [expr {([lindex $columns $column-1] + [lindex $columns $column]) / 2}]
}
set tap_sinks [lrepeat $bank_columns 0]
foreach iterm $sinks {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    regexp {(\d+)$} [$inst getName] -> index
    set column [expr {$index % $bank_columns}]
  } else {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set column 0
    foreach bound $bounds {
      if {$x > $bound} {
        incr column
      }
    }
  }
  $iterm disconnect
  $iterm connect [lindex $taps $column]
  lset tap_sinks $column [expr {[lindex $tap_sinks $column] + 1}]
}

# ----------------------------------------------------------------------------
# Ring clock root
# ----------------------------------------------------------------------------
# The ring pins stand at the west end of the south edge, and the ring node
# in the spine above them.
set ring_port [$block findBTerm $ring_clock]
set ring_port_net [$ring_port getNet]
set ring_sinks [$ring_port_net getITerms]
set ring_net [new_clock_net ring_clock_root]
set ring_x [expr {([[$ring_port getBBox] xMin] + [[$ring_port getBBox] xMax]) / 2.0 / $dbu}]
lappend trunk [place_clock_buffer ring_clock_root_buffer $ring_root_buffer $ring_x $spine_low $ring_port_net $ring_net]
foreach iterm $ring_sinks {
  $iterm disconnect
  $iterm connect $ring_net
}
source $::env(FLOW_DIR)/common/supplies.tcl
detailed_placement
foreach inst $trunk {
  set_dont_touch [get_cells [$inst getName]]
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
# The trees behind the clock gates are built first, so that the trees of
# the taps see their latency and balance them with the flops and with the
# banks' own insertion, which their timing views give.
set gated [lmap inst $gates {[[$inst findITerm GCLK] getNet] getName}]
set cts_nets $gated
run_hook clock_tree_nets required
estimate_parasitics -placement
set cts_nets [concat [lmap net $taps {$net getName}] [$ring_net getName]]
run_hook clock_tree_nets required

# ----------------------------------------------------------------------------
# Result slice entry gates
# ----------------------------------------------------------------------------
# The enable of a result slice's entry gates comes from result_ready, whose
# budget counts from the mean clock arrival, while each gate is clocked
# ahead of its flops by the tree behind it, 70 to 105 ps. Delay cells
# ahead of the gate's clock pin, placed once the trees stand, give the
# enable that time back. The entry flops launch only into the slice's
# output register, with some 300 ps of setup to spare.
set entry_delays 0
foreach inst [$block getInsts] {
  if {![string match $entry_gate_pattern [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  foreach cell $entry_gate_delay_cells {
    incr entry_delays
    insert_buffer -buffer_cell $cell -load_pins [list "[$inst getName]/CLK"] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name entry_gate_delay_$entry_delays -net_name entry_gate_delay_net_$entry_delays
    set_dont_touch [get_cells entry_gate_delay_$entry_delays]
  }
}

set ::clock_tree_built 1
read_constraints
bound_scan_outputs
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set fp [open $reports_dir/$stage.trunk w]
puts $fp [format "%-30s %-22s %9s %9s" buffer cell x_um y_um]
foreach inst $trunk {
  set box [$inst getBBox]
  puts $fp [format "%-30s %-22s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
puts $fp ""
for {set column 0} {$column < $bank_columns} {incr column} {
  puts $fp [format "core_clock_tap_%d sinks %d" $column [lindex $tap_sinks $column]]
}
puts $fp [format "gated nets %d" [llength $gated]]
puts $fp [format "entry gate delay cells %d" $entry_delays]
close $fp

estimate_parasitics -placement
report_top_clock_figures [list $core_clock $ring_clock] $banks $::env(BANK_CLOCK)
report_stage_timing

save_stage
