# ============================================================================
# low_straps.tcl   One more M6 pair over the spine's lowest rows
# ============================================================================
# The spine's lowest rows hold the drivers of the result ports, the densest
# current of the spine, and lie up to 3.4 um below the first M6 pair of the
# grid, which alone joins their M5 straps to the layers above, through two
# cuts a strap. A second pair over those rows joins every M5 strap there a
# second time, with the grid's own vias: M5 to M6 at each M5 strap of the
# net, M6 to M7 at each M7 strap. The pair goes in once the cells are
# placed and repaired and before any signal is routed, so that the
# placement, the clock tree and its repair stay those of the grid without
# it, and the router keeps clear of the pair.

source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/top/settings.tcl
set ::clock_tree_built 1
open_stage 4_2_repair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spine_y0 {}
foreach row [$block getRows] {
  set y [[$row getBBox] yMin]
  if {$spine_y0 eq "" || $y < $spine_y0} {
    set spine_y0 $y
  }
}

# The via of the grid between two layers, as it stands at the first pair
proc grid_via {net bottom top} {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getBlockVia]
      if {$via ne "NULL" && [[$via getBottomLayer] getName] eq $bottom
          && [[$via getTopLayer] getName] eq $top} {
        return $via
      }
    }
  }
  error "no $bottom-$top via in the grid of [$net getName]"
}

# The straps of a net on a layer, as boxes {x0 y0 x1 y1}
proc grid_straps {net layer} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

set m6 [[ord::get_db_tech] findLayer M6]
set half_width [expr {round($m6_width * $dbu / 2)}]
set fp [open $reports_dir/$stage.straps w]
puts $fp [format "%-4s %9s %9s %9s %6s %6s" net y_um x0_um x1_um m5_vias m7_vias]
foreach {name centre} [list VDD $m6_low_power VSS $m6_low_ground] {
  set net [$block findNet $name]
  set via56 [grid_via $net M5 M6]
  set via67 [grid_via $net M6 M7]
  set yc [expr {round($centre * $dbu)}]
  set y0 [expr {$yc - $half_width}]
  set y1 [expr {$yc + $half_width}]
  # The pair spans the spine as the net's lowest M6 strap in the spine does.
  set first {}
  foreach box [grid_straps $net M6] {
    lassign $box bx0 by0 bx1 by1
    if {$by0 > $spine_y0 && ($first eq "" || $by0 < [lindex $first 1])} {
      set first $box
    }
  }
  if {$first eq ""} {
    error "no M6 strap of $name in the spine"
  }
  lassign $first x0 - x1 -
  if {$y1 >= [lindex $first 1]} {
    error "the low $name strap reaches the grid's first M6 strap"
  }
  # A via stands where a strap of the layer below or above covers the via's
  # whole height across the pair's width.
  set swire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $swire $m6 $x0 $y0 $x1 $y1 STRIPE
  set counts {M5 0 M7 0}
  foreach layer {M5 M7} via [list $via56 $via67] {
    set via_box [$via getBBox]
    set reach [expr {([$via_box yMax] - [$via_box yMin]) / 2}]
    foreach box [grid_straps $net $layer] {
      lassign $box bx0 by0 bx1 by1
      set xc [expr {($bx0 + $bx1) / 2}]
      if {$by0 <= $yc - $reach && $by1 >= $yc + $reach && $xc > $x0 && $xc < $x1} {
        odb::dbSBox_create $swire $via $xc $yc STRIPE
        dict incr counts $layer
      }
    }
  }
  puts $fp [format "%-4s %9.3f %9.3f %9.3f %6d %6d" $name $centre \
    [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}] [dict get $counts M5] [dict get $counts M7]]
  if {[dict get $counts M5] == 0 || [dict get $counts M7] == 0} {
    error "the low $name strap joins no M5 or no M7 strap"
  }
}
close $fp

foreach net {VDD VSS} {
  check_power_grid -net $net -dont_require_terminals
}
save_stage
