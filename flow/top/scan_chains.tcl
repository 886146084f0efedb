# ============================================================================
# scan_chains.tcl   Top scan chains through the banks, by location
# ============================================================================

source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/top/settings.tcl
source $::env(FLOW_DIR)/common/scan.tcl
open_stage 3_3_dplace

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc pin_centre {object} {
  set box [$object getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# ----------------------------------------------------------------------------
# Scan flip-flops by clock
# ----------------------------------------------------------------------------
proc scan_flops_of {clock} {
  set flops {}
  foreach cell [get_cells [all_registers -clock $clock -edge_triggered]] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}
set core_flops [scan_flops_of $scan_core_clock]
set ring_flops [scan_flops_of $scan_ring_clock]

set scan_total 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
    incr scan_total
  }
}
if {[llength $core_flops] + [llength $ring_flops] != $scan_total} {
  error "of $scan_total scan flip-flops, [llength $core_flops] are on $scan_core_clock\
    and [llength $ring_flops] on $scan_ring_clock"
}

# Bank chain lengths from the bank's own chain report
set bank_length {}
set fp [open $::env(BANK_CHAINS) r]
while {[gets $fp line] >= 0} {
  if {[regexp {^chain (\d+)\s+flops\s+(\d+)} $line -> chain length]} {
    dict set bank_length $chain $length
  }
}
close $fp
if {[dict size $bank_length] != $bank_chains} {
  error "$::env(BANK_CHAINS) lists [dict size $bank_length] chains, expected $bank_chains"
}

# ----------------------------------------------------------------------------
# Shares of the core flip-flops
# ----------------------------------------------------------------------------
set banks [expr {2 * $bank_columns}]
set chain_count [expr {$banks * $bank_chains}]

# Every chain ends at a flop beside the scan outputs, so the long run back
# from the east columns lies between two flops and not behind the last one.
set out_xs {}
set out_ys {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [pin_centre [$block findBTerm "scan_out\[$chain\]"]] x y
  lappend out_xs $x
  lappend out_ys $y
}
set out_x [expr {[tcl::mathop::+ {*}$out_xs] / $chain_count}]
set out_y [expr {[tcl::mathop::+ {*}$out_ys] / $chain_count}]
set by_distance {}
foreach entry [scan_flop_entries $core_flops] {
  lassign $entry x y inst
  lappend by_distance [list [expr {hypot($x - $out_x, $y - $out_y)}] {*}$entry]
}
set by_distance [lsort -real -index 0 $by_distance]
set terminals [lsort -real -index 0 [lmap entry [lrange $by_distance 0 $chain_count-1] {lrange $entry 1 end}]]
set pool [lmap entry [lrange $by_distance $chain_count end] {lrange $entry 1 end}]

# Terminal flops and chains are paired in the order of their pins.
set pin_order {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend pin_order [list $chain [lindex $out_xs $chain]]
}
foreach pair [lsort -real -index 1 $pin_order] terminal $terminals {
  dict set terminal_of [lindex $pair 0] $terminal
}

# The rest are split by x into one group a bank column, each group by y
# into the halves beside its north and south bank, and each half by x into
# the shares of the bank's two chains, west first. Chain lengths differ by
# one at most.
set split_order {}
for {set column 0} {$column < $bank_columns} {incr column} {
  foreach bank [list $column [expr {$column + $bank_columns}]] {
    for {set chain 0} {$chain < $bank_chains} {incr chain} {
      lappend split_order [expr {$bank * $bank_chains + $chain}]
    }
  }
}
set total [llength $core_flops]
set index 0
foreach chain $split_order {
  dict set share_size $chain [expr {($index + 1) * $total / $chain_count - $index * $total / $chain_count - 1}]
  incr index
}

proc take {entries count} {
  list [lrange $entries 0 $count-1] [lrange $entries $count end]
}

set rest [lsort -real -index 0 $pool]
set position 0
for {set column 0} {$column < $bank_columns} {incr column} {
  set column_chains [lrange $split_order $position [expr {$position + 2 * $bank_chains - 1}]]
  incr position [llength $column_chains]
  set size 0
  foreach chain $column_chains {
    incr size [dict get $share_size $chain]
  }
  lassign [take $rest $size] group rest
  set group [lsort -real -decreasing -index 1 $group]
  foreach half {0 1} {
    set half_chains [lrange $column_chains [expr {$half * $bank_chains}] [expr {($half + 1) * $bank_chains - 1}]]
    set size 0
    foreach chain $half_chains {
      incr size [dict get $share_size $chain]
    }
    lassign [take $group $size] part group
    set part [lsort -real -index 0 $part]
    foreach chain $half_chains {
      lassign [take $part [dict get $share_size $chain]] share part
      dict set shares $chain [lsort -real -index 0 $share]
    }
  }
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
set fp [open $reports_dir/$stage.chains w]
puts $fp "# Every stage inverts, in the banks too: scan_out\[k\] gives the last flop's QN."
puts $fp "# Chains 0 to [expr {$chain_count - 1}] begin with the bank chain, whose flops take the first indices."
puts $fp [format "# %-5s %-22s %6s %6s %6s  %s" chain bank_chain bank top total inverting]
set lines {}
set summary {}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bank [expr {$chain / $bank_chains}]
  set bank_chain [expr {$chain % $bank_chains}]
  set bank_inst [$block findInst u_bank$bank]
  set bank_out [$bank_inst findITerm "scan_out\[$bank_chain\]"]
  lassign [pin_centre $bank_out] pin_x pin_y
  lassign [serpentine_order [dict get $shares $chain] $scan_stripe_width $pin_x $pin_y] stripes order
  lassign [dict get $terminal_of $chain] x y inst
  lappend order [list $stripes 0 $x $y $inst]

  # The bank's scan output drives the first flop of the share.
  set net [$bank_out getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "u_bank${bank}_scan_out_$bank_chain"]
    $bank_out connect $net
  }
  [[lindex $order 0 4] findITerm SI] connect $net
  set last [link_scan_flops $order]
  drive_scan_output [$block findBTerm "scan_out\[$chain\]"] $last

  set length [dict get $bank_length $bank_chain]
  set top [llength $order]
  puts $fp [format "# %-5d %-22s %6d %6d %6d  %s" $chain "u_bank$bank/scan_*\[$bank_chain\]" $length $top \
    [expr {$length + $top}] [expr {($length + $top) % 2 ? "yes" : "no"}]]
  lappend lines [list $chain $length $order]
  lappend summary [list $chain $length $top $stripes [[lindex $order 0 4] getName] [$last getName]]
}

# Ring chain from its own scan input, whose buffer stands in the lowest
# spine row under the pin
set rows [lsort -real [lmap row [$block getRows] {expr {double([[$row getBBox] yMin]) / $dbu}}]]
set in_port [$block findBTerm "scan_in\[$ring_chain\]"]
lassign [pin_centre $in_port] pin_x pin_y
lassign [serpentine_order [lsort -real -index 0 [scan_flop_entries $ring_flops]] $scan_stripe_width \
           $pin_x $pin_y] stripes order
drive_scan_input $in_port [lindex $order 0 4] $scan_port_buffer $ring_chain [lindex $rows 0]
set last [link_scan_flops $order]
drive_scan_output [$block findBTerm "scan_out\[$ring_chain\]"] $last
set top [llength $order]
puts $fp [format "# %-5d %-22s %6d %6d %6d  %s" $ring_chain - 0 $top $top [expr {$top % 2 ? "yes" : "no"}]]
lappend lines [list $ring_chain 0 $order]
lappend summary [list $ring_chain 0 $top $stripes [[lindex $order 0 4] getName] [$last getName]]

puts $fp [format "# %-5s %5s %9s %9s  %s" chain index x_um y_um instance]
foreach line $lines {
  lassign $line chain first order
  write_chain_flops $fp $chain $first $order
}
close $fp
source $::env(FLOW_DIR)/common/supplies.tcl

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------
# Buffers and depth of the tree from the scan_en port to its pins
proc enable_tree {net depth} {
  set buffers 0
  set deepest $depth
  set pins 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [$inst findITerm Y]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
      lassign [enable_tree [$output getNet] [expr {$depth + 1}]] below_buffers below_depth below_pins
      incr buffers [expr {$below_buffers + 1}]
      set deepest [expr {max($deepest, $below_depth)}]
      incr pins $below_pins
    } else {
      incr pins
    }
  }
  list $buffers $deepest $pins
}

# The last flops of the chains can stand far from the ports.
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

set fp [open $reports_dir/$stage.counts w]
foreach entry $summary {
  lassign $entry chain length top stripes head tail
  puts $fp [format "chain %2d  bank %4d  top %4d  total %4d  inverting %-3s  stripes %3d  first %s  last %s" \
    $chain $length $top [expr {$length + $top}] [expr {($length + $top) % 2 ? "yes" : "no"}] $stripes $head $tail]
  puts [format "scan chain %d: %d bank and %d top flip-flops in %d stripes" $chain $length $top $stripes]
}
lassign [enable_tree [[$block findBTerm $scan_enable] getNet] 0] buffers depth pins
puts $fp [format "scan_enable_tree  buffers %d  levels %d  pins %d" $buffers $depth $pins]
close $fp

estimate_parasitics -placement
report_stage_timing

save_stage
