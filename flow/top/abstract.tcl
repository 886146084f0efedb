# ============================================================================
# abstract.tcl   Abstract LEF and netlist of the routed top
# ============================================================================

source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/top/settings.tcl
read_db $results_dir/6_2_final.odb

set views_dir $results_dir/views
set lef $views_dir/$::env(DESIGN).lef
write_abstract_lef -bloat_occupied_layers $lef
write_verilog -remove_cells [concat $fill_cells $tap_master] $views_dir/$::env(DESIGN).v

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# ----------------------------------------------------------------------------
# Supply pins under the bumps
# ----------------------------------------------------------------------------
# The abstract holds the whole grid as supply pins. They are replaced by the
# pieces of the M9 straps under each bump's pad, the same straps and
# positions that the power grid feeds, so that the chip connects the engine
# only where its bumps land.
proc strap_boxes {net layer} {
  set boxes {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

set bump_x0 [expr {$die_width / 2 - ($bump_columns - 1) * $bump_pitch / 2}]
set bump_y0 [expr {$die_height / 2 - ($bump_rows - 1) * $bump_pitch / 2}]
set half [expr {round($bump_pad / 2 * $dbu)}]
array set pieces {VDD {} VSS {}}
foreach net {VDD VSS} {
  set straps($net) [strap_boxes $net M9]
}
for {set column 0} {$column < $bump_columns} {incr column} {
  for {set row 0} {$row < $bump_rows} {incr row} {
    set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    set px [expr {round(($bump_x0 + $column * $bump_pitch) * $dbu)}]
    set py [expr {round(($bump_y0 + $row * $bump_pitch) * $dbu)}]
    set found 0
    foreach box $straps($net) {
      lassign $box x0 y0 x1 y1
      if {$x0 >= $px - $half && $x1 <= $px + $half && $y0 <= $py - $half && $y1 >= $py + $half} {
        lappend pieces($net) [list $x0 [expr {$py - $half}] $x1 [expr {$py + $half}]]
        incr found
      }
    }
    if {$found == 0} {
      error "the $net bump of column $column, row $row covers no M9 strap of its net"
    }
  }
}

# ----------------------------------------------------------------------------
# Rewrite of the abstract
# ----------------------------------------------------------------------------
# The grid's via definitions go with its pins. M1 to M7 stay closed over the
# whole outline, and M8 and M9, which carry nothing but the straps, are
# closed by the straps as drawn.
proc rect_line {indent box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent {*}[lmap value $box {expr {double($value) / $dbu}}]
}

set fp [open $lef]
set lines [split [read $fp] \n]
close $fp

set out {}
set skip ""
set in_via 0
set after_via 0
set obstruction 0
set strap_layer ""
foreach line $lines {
  if {$skip ne ""} {
    if {[regexp "^\\s*END $skip\\s*$" $line]} {
      set after_via $in_via
      set skip ""
    }
    continue
  }
  if {$after_via && $line eq ""} {
    continue
  }
  set after_via 0
  set in_via 0
  if {[regexp {^VIA (\S+)} $line -> name]} {
    set skip $name
    set in_via 1
    continue
  }
  if {[regexp {^  PIN (VDD|VSS)\s*$} $line -> net]} {
    set skip $net
    lappend out "  PIN $net" "    DIRECTION INOUT ;" "    USE [expr {$net eq "VDD" ? "POWER" : "GROUND"}] ;" \
      "    PORT" "      LAYER M9 ;"
    foreach box $pieces($net) {
      lappend out [rect_line "        " $box]
    }
    lappend out "    END" "  END $net"
    continue
  }
  if {[regexp {^  OBS\s*$} $line]} {
    set obstruction 1
  } elseif {$obstruction && [regexp {^\s*LAYER (M8|M9) ;} $line -> layer]} {
    set strap_layer $layer
    lappend out $line
    foreach net {VDD VSS} {
      foreach box [strap_boxes $net $layer] {
        lappend out [rect_line "     " $box]
      }
    }
    continue
  } elseif {$strap_layer ne "" && [regexp {^\s*RECT } $line]} {
    continue
  } else {
    set strap_layer ""
  }
  lappend out $line
}

set fp [open $lef w]
puts -nonewline $fp [join $out \n]
close $fp
puts "abstract: [llength $pieces(VDD)] VDD and [llength $pieces(VSS)] VSS pins on M9 under the bumps"
