# ============================================================================
# flat_clock.tcl   Flat clock skew and slack across top and banks
# ============================================================================

# The final netlists of both levels are linked into one design, each bank
# with its own extracted wires at each corner, so that the clock is traced
# from the top's port to every flip-flop inside the banks.
source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/top/settings.tcl
source $::env(FLOW_DIR)/top/corners.tcl
source $::env(FLOW_DIR)/common/report.tcl

define_corners slow fast
foreach corner {slow fast} {
  foreach lib [concat $::env([string toupper $corner]_LIBS) $::env(MEMORY_LIB)] {
    read_liberty -corner $corner $lib
  }
}
read_verilog $::env(BANK_NETLIST)
read_verilog $results_dir/final/$::env(DESIGN).v
link_design $::env(DESIGN)

read_spef -corner slow $results_dir/6_2_final.spef
read_spef -corner fast $results_dir/6_2_final.spef
set banks [lsort [lmap cell [get_cells u_bank*] {get_full_name $cell}]]
foreach bank $banks {
  read_spef -corner slow -path $bank $::env(BANK_SPEF_SLOW)
  read_spef -corner fast -path $bank $::env(BANK_SPEF_FAST)
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Clock arrivals of the core clock's flip-flops, by level
# ----------------------------------------------------------------------------
set pins {}
foreach pin [all_registers -clock $core_clock -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[string match ICG* [get_property $cell ref_name]] || [string match fakeregfile* [get_property $cell ref_name]]} {
    continue
  }
  lappend pins $pin
}

set fp [open $reports_dir/$stage.clock w]
puts $fp [format "%-7s %-6s %7s %9s %9s %9s %8s" corner level flops min_ps mean_ps max_ps skew_ps]
foreach scene {slow fast} {
  array unset mids
  foreach pin $pins {
    lassign [clock_arrival $pin $scene] early late
    if {$early eq ""} {
      continue
    }
    set level [expr {[string match u_bank* [get_full_name $pin]] ? "banks" : "top"}]
    lappend mids($level) [expr {($early + $late) / 2}]
    lappend mids(all) [expr {($early + $late) / 2}]
  }
  foreach level {top banks all} {
    set values $mids($level)
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts $fp [format "%-7s %-6s %7d %9.1f %9.1f %9.1f %8.1f" $scene $level [llength $values] $low \
      [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $high [expr {$high - $low}]]
  }
}
close $fp

# ----------------------------------------------------------------------------
# Flat slack
# ----------------------------------------------------------------------------
# The port budgets count from the mean arrival of every register here,
# the banks' too, which lies some 15 ps ahead of the top's own. Paths
# between registers are listed apart, since ports are judged at the top.
proc worst_register_slack {kind scene} {
  set ends [find_timing_paths -path_delay $kind -scenes $scene -from [all_registers -clock_pins] \
              -to [all_registers -data_pins] -group_path_count 1 -endpoint_path_count 1]
  tcl::mathfunc::min {*}[lmap end $ends {get_property $end slack}]
}
set fp [open $reports_dir/$stage.summary w]
foreach scene {slow fast} {
  puts $fp [format "wns_ps_%s %.1f" $scene [worst_slack -max -scene $scene]]
  puts $fp [format "hold_ps_%s %.1f" $scene [worst_slack -min -scene $scene]]
  puts $fp [format "register_wns_ps_%s %.1f" $scene [worst_register_slack max $scene]]
  puts $fp [format "register_hold_ps_%s %.1f" $scene [worst_register_slack min $scene]]
}
close $fp
set registers [list -from [all_registers -clock_pins] -to [all_registers -data_pins]]
report_checks -path_delay min -scene fast {*}$registers -group_path_count 10 -digits 1 > $reports_dir/$stage.timing.rpt
report_checks -path_delay max -scene slow {*}$registers -group_path_count 10 -digits 1 >> $reports_dir/$stage.timing.rpt
