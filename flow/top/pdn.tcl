# ============================================================================
# pdn.tcl   Top power grid from the rails to the M9 bump straps
# ============================================================================

source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/top/settings.tcl
open_stage 2_3_taps
source $::env(FLOW_DIR)/common/supplies.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set core_x0 [expr {double([[$block getCoreArea] xMin]) / $dbu}]

# Bump positions, centred on the die
set bump_x0 [expr {$die_width / 2 - ($bump_columns - 1) * $bump_pitch / 2}]
set bump_y0 [expr {$die_height / 2 - ($bump_rows - 1) * $bump_pitch / 2}]

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# Rails exist in the spine rows only. M5 and M6 stop at the banks, whose
# obstructions cover M1 to M6, and M7, M8 and M9 run over them.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing \
  -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing \
  -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -starts_with POWER \
  -spacing [expr {$m7_pitch / 2 - $m7_width}] -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -starts_with POWER \
  -spacing [expr {$m8_pitch / 2 - $m8_width}] -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -starts_with POWER \
  -spacing [expr {$m9_pitch / 2 - $m9_width}] -pitch $m9_pitch \
  -offset [expr {fmod($bump_x0 - $core_x0, $m9_pitch)}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $v6_cut_pitch
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $v7_cut_pitch
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $v8_cut_pitch

# ----------------------------------------------------------------------------
# Bank grid
# ----------------------------------------------------------------------------
# The core's M7 straps land on the banks' M6 supply pins.
define_pdn_grid -name bank -voltage_domains CORE -macro -cells $bank_master
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch $v6_cut_pitch

pdngen

# The bumps, not block pins, feed the grid, so it has no terminals.
foreach net {VDD VSS} {
  check_power_grid -net $net -dont_require_terminals
}

# ----------------------------------------------------------------------------
# Bump feed points
# ----------------------------------------------------------------------------
# The nets alternate along rows and columns, VDD at the south-west corner.
# Each bump is fed at points along every M9 strap of its net that lies
# wholly under its pad, and must cover at least one.
proc pad_straps {net layer x y pad} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set half [expr {round($pad / 2 * $dbu)}]
  set px [expr {round($x * $dbu)}]
  set py [expr {round($y * $dbu)}]
  set centres {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer
          && [$box xMin] >= $px - $half && [$box xMax] <= $px + $half
          && [$box yMin] <= $py - $half && [$box yMax] >= $py + $half} {
        lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      }
    }
  }
  return [lsort -real -unique $centres]
}

array set points {VDD {} VSS {}}
set fp [open $reports_dir/$stage.bumps w]
puts $fp [format "%-4s %6s %4s %9s %9s %6s" net column row x_um y_um straps]
for {set column 0} {$column < $bump_columns} {incr column} {
  set x [expr {$bump_x0 + $column * $bump_pitch}]
  for {set row 0} {$row < $bump_rows} {incr row} {
    set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    set y [expr {$bump_y0 + $row * $bump_pitch}]
    set straps [pad_straps $net M9 $x $y $bump_pad]
    if {[llength $straps] == 0} {
      error [format "%s bump at (%.3f, %.3f) covers no M9 strap of its net" $net $x $y]
    }
    puts $fp [format "%-4s %6d %4d %9.3f %9.3f %6d" $net $column $row $x $y [llength $straps]]
    foreach strap_x $straps {
      for {set point 0} {$point < $bump_points} {incr point} {
        set py [expr {$y - $bump_pad / 2 + $point * $bump_pad / ($bump_points - 1)}]
        lappend points($net) [format {["M9", %.3f, %.3f]} $strap_x $py]
      }
    }
  }
}
close $fp

# The same points in the form of the sign-off configuration's power table
set fp [open $reports_dir/$stage.sources.toml w]
puts $fp "# [expr {$bump_columns * $bump_rows}] bumps at $bump_pitch um, each fed at $bump_points points along each strap of its net under its $bump_pad um pad"
foreach net {VDD VSS} {
  puts $fp "sources.$net = \["
  puts $fp "  [join $points($net) ",\n  "]"
  puts $fp "\]"
}
close $fp

save_stage
