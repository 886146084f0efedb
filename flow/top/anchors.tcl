# ============================================================================
# anchors.tcl   Fixed flip-flops of the bus stages and queues
# ============================================================================

source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/top/settings.tcl
open_stage 2_6_scan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]

# Spine rows from the bottom up
set rows {}
foreach row [$block getRows] {
  lappend rows [list [expr {double([[$row getBBox] yMin]) / $dbu}] $row]
}
set rows [lsort -real -index 0 $rows]
set row_height [expr {[lindex $rows 1 0] - [lindex $rows 0 0]}]
set site_width [expr {double([[lindex $rows 0 1] getSpacing]) / $dbu}]

# Sites taken in each row, by the taps first and then by the anchors
array set taken {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    lappend taken([format %.3f [expr {double([$box yMin]) / $dbu}]]) \
      [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
  }
}

# Places a cell in a row at the free site nearest x
proc place_in_row {inst row x} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign $row y db_row
  set key [format %.3f $y]
  set row_x0 [expr {double([[$db_row getBBox] xMin]) / $dbu}]
  set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
  set site [expr {round(($x - $row_x0) / $::site_width)}]
  for {set attempt 0} {$attempt < 400} {incr attempt} {
    set step [expr {($attempt + 1) / 2 * ($attempt % 2 ? 1 : -1)}]
    set left [expr {$row_x0 + ($site + $step) * $::site_width}]
    set clear 1
    foreach span [expr {[info exists ::taken($key)] ? $::taken($key) : {}}] {
      if {$left < [lindex $span 1] - 1e-6 && $left + $width > [lindex $span 0] + 1e-6} {
        set clear 0
        break
      }
    }
    if {$clear} {
      break
    }
  }
  if {!$clear} {
    error "no free site in row $key near $x for [$inst getName]"
  }
  lappend ::taken($key) [list $left [expr {$left + $width}]]
  $inst setOrient [$db_row getOrient]
  $inst setLocation [expr {round($left * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  return $left
}

proc pin_height {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set box [$bterm getBBox]
  expr {([$box yMin] + [$box yMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}
}

set banks {}
foreach inst [$block getInsts] {
  if {[regexp {^u_bank(\d+)$} [$inst getName] -> index] && [[$inst getMaster] getName] eq $bank_master} {
    lappend banks [list $index $inst]
  }
}
set banks [lsort -integer -index 0 $banks]

set fp [open $reports_dir/$stage.anchors w]
puts $fp [format "%-14s %5s %9s %9s  %s" stage bit x_um y_um instance]

# ----------------------------------------------------------------------------
# Reference-bus stages
# ----------------------------------------------------------------------------
# Bit k of each stage stands at the height of ref_in_data[k], which the
# output pin shares, so the bus runs straight from west to east.
foreach name $reference_stages fraction $reference_fractions {
  set centre [expr {$die_width * $fraction}]
  set flops {}
  foreach inst [$block getInsts] {
    set inst_name [string map {\\ {}} [$inst getName]]
    if {![string match $name.* $inst_name] || [[$inst getMaster] findMTerm SI] eq "NULL"} {
      continue
    }
    if {[regexp {gen_group\[(\d+)\]\.data\[(\d+)\]} $inst_name -> group bit]} {
      lappend flops [list $group $bit $inst]
    } elseif {[string match *out_valid* $inst_name]} {
      lappend flops [list valid 0 $inst]
    } else {
      error "no bit of the reference bus for $inst_name"
    }
  }
  set group_bits 0
  foreach flop $flops {
    if {[lindex $flop 0] ne "valid"} {
      set group_bits [expr {max($group_bits, [lindex $flop 1] + 1)}]
    }
  }
  set placed {}
  foreach flop $flops {
    lassign $flop group bit inst
    if {$group eq "valid"} {
      set target [pin_height ref_in_valid]
      set bit valid
    } else {
      set bit [expr {$group * $group_bits + $bit}]
      set target [pin_height "ref_in_data\[$bit\]"]
    }
    lappend placed [list $target $bit $inst]
  }
  if {[llength $placed] == 0} {
    error "no scan flip-flops in $name"
  }

  # Flops fill the nearest row that has a free slot, lowest bit first.
  array unset used
  set x0 [expr {$centre - $reference_slots * $reference_slot_pitch / 2}]
  foreach entry [lsort -real -index 0 $placed] {
    lassign $entry target bit inst
    set best ""
    foreach row $rows {
      set y [lindex $row 0]
      set key [format %.3f $y]
      if {[info exists used($key)] && $used($key) >= $reference_slots} {
        continue
      }
      set distance [expr {abs($y + $row_height / 2 - $target)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $key $row]
      }
    }
    lassign $best distance key row
    set slot [expr {[info exists used($key)] ? $used($key) : 0}]
    set used($key) [expr {$slot + 1}]
    set x [place_in_row $inst $row [expr {$x0 + $slot * $reference_slot_pitch}]]
    puts $fp [format "%-14s %5s %9.3f %9.3f  %s" $name $bit $x [lindex $row 0] [string map {\\ {}} [$inst getName]]]
  }
  puts [format "anchors: %d flip-flops of %s at x = %.2f um" [llength $placed] $name $centre]
}

# ----------------------------------------------------------------------------
# Probe queues
# ----------------------------------------------------------------------------
# Flip-flops that feed a pin through logic alone, found backwards from it
proc feeding_flops {iterm depth} {
  set net [$iterm getNet]
  if {$net eq "NULL" || $depth == 0} {
    return {}
  }
  set flops {}
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} {
      continue
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
      lappend flops $inst
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        lappend flops {*}[feeding_flops $input [expr {$depth - 1}]]
      }
    }
  }
  return $flops
}

set band_flops [expr {$queue_columns * $queue_band_rows}]
foreach entry $banks {
  lassign $entry index bank
  set prefix "[format $probe_queue $index]."
  set north [expr {$index < $bank_columns}]

  # Each entry flop takes the x of the probe pin that it drives.
  array unset driven_pin
  set pin_xs {}
  foreach iterm [$bank getITerms] {
    if {![string match prb_* [[$iterm getMTerm] getName]] || ![$iterm isInputSignal]} {
      continue
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    lappend pin_xs $x
    foreach flop [feeding_flops $iterm 16] {
      set driven_pin([$flop getName]) $x
    }
  }
  set centre [expr {([tcl::mathfunc::min {*}$pin_xs] + [tcl::mathfunc::max {*}$pin_xs]) / 2}]
  set flops {}
  foreach inst [$block getInsts] {
    set inst_name [string map {\\ {}} [$inst getName]]
    if {[string first $prefix $inst_name] != 0
        || ![regexp {gen_entry\[(\d+)\]\.data\[(\d+)\]} $inst_name -> slot bit]} {
      continue
    }
    set x [expr {[info exists driven_pin([$inst getName])] ? $driven_pin([$inst getName]) : $centre}]
    lappend flops [list $x $bit $slot $inst]
  }
  if {[llength $flops] == 0} {
    error "no entry flip-flops under $prefix"
  }
  set flops [lsort -real -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $flops]]]

  # Bands fill from the row next to the bank into the spine.
  set bank_rows [expr {$north ? [lreverse $rows] : $rows}]
  set x0 [expr {$centre - $queue_columns * $queue_column_pitch / 2}]
  set count 0
  foreach flop $flops {
    lassign $flop target_x bit slot inst
    set column [expr {($count / $queue_band_rows) % $queue_columns}]
    set row [expr {($count / $band_flops) * $queue_band_rows + $count % $queue_band_rows}]
    set x [place_in_row $inst [lindex $bank_rows $row] [expr {$x0 + $column * $queue_column_pitch}]]
    puts $fp [format "%-14s %5s %9.3f %9.3f  %s" u_bank$index $bit $x [lindex $bank_rows $row 0] [string map {\\ {}} [$inst getName]]]
    incr count
  }
  puts [format "anchors: %d entry flip-flops of the queue of u_bank%d at x = %.2f um" $count $index $centre]
}
close $fp

save_stage
