# ============================================================================
# clock_tree.tcl   Register clock tree and early macro branch
# ============================================================================

source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/bank/settings.tcl
source $::env(FLOW_DIR)/common/report.tcl
open_stage 3_4_chains {slow fast}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Register tree
# ----------------------------------------------------------------------------
# The macro clock pins are taken off the clock before the tree is built,
# since the builder would balance them with the flip-flops.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    foreach pin $macro_clock_pins {
      [$inst findITerm $pin] disconnect
    }
  }
}

run_hook clock_tree required

set ::clock_tree_built 1
read_constraints

# ----------------------------------------------------------------------------
# Early macro branch
# ----------------------------------------------------------------------------
# The branch starts on the net behind the tree's root buffer. Each half of
# the bank gets a trunk buffer amid its macro clock pins, and each macro a
# buffer of its own beside its pins.
set clock_port_net [[$block findBTerm $macro_clock] getNet]
set root_iterms [lmap iterm [$clock_port_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
if {[llength $root_iterms] != 1} {
  error "clock port $macro_clock drives [llength $root_iterms] pins, expected the root buffer alone"
}
set root_buffer [[lindex $root_iterms 0] getInst]
set root_net [[$root_buffer findITerm Y] getNet]

proc place_clock_buffer {name x y input output} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster [lindex $::macro_clock_cells 0]] $name]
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

set core [$block getCoreArea]
set core_middle [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set halves {}
foreach inst $macros {
  set box [[$inst findITerm [lindex $macro_clock_pins 0]] getBBox]
  set x [expr {double([$box xMin]) / $dbu}]
  set y [expr {double([$box yMin]) / $dbu}]
  dict lappend halves [expr {$x > $core_middle ? "east" : "west"}] [list $inst $x $y]
}

set branch {}
dict for {half entries} $halves {
  set xs [lmap entry $entries {lindex $entry 1}]
  set ys [lmap entry $entries {lindex $entry 2}]
  set trunk_net [new_clock_net macro_clock_$half]
  lappend branch [place_clock_buffer macro_clock_buffer_$half \
    [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}] $root_net $trunk_net]
  foreach entry $entries {
    lassign $entry inst x y
    regexp {\[(\d+)\]} [string map {\\ {}} [$inst getName]] -> index
    set net [new_clock_net macro_clock_$index]
    foreach pin $macro_clock_pins {
      [$inst findITerm $pin] connect $net
    }
    lappend branch [place_clock_buffer macro_clock_buffer_$index \
      [expr {$x - $macro_clock_buffer_gap}] $y $trunk_net $net]
  }
}
source $::env(FLOW_DIR)/common/supplies.tcl
detailed_placement

# The branch takes the cell whose lead over the flip-flops at the slow
# corner comes nearest the aim.
set best ""
foreach cell $macro_clock_cells {
  foreach inst $branch {
    $inst swapMaster [$db findMaster $cell]
  }
  estimate_parasitics -placement
  set mean [mean_clock_arrival $macro_clock slow]
  set arrivals [lmap inst $macros {
    lassign [clock_arrival [get_pins [$inst getName]/[lindex $macro_clock_pins 0]] slow] early late
    expr {($early + $late) / 2}
  }]
  set lead [expr {$mean - [tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "macro branch of %s: lead %.1f ps at the slow corner" $cell $lead]
  if {$best eq "" || abs($lead - $macro_clock_lead) < abs([lindex $best 1] - $macro_clock_lead)} {
    set best [list $cell $lead]
  }
}
foreach inst $branch {
  $inst swapMaster [$db findMaster [lindex $best 0]]
  set_dont_touch [get_cells [$inst getName]]
}
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_clock_figures $macros
report_stage_timing
report_macro_hold $macros fast

save_stage
