# ============================================================================
# pdn.tcl   Bank power grid of rails and M5 and M6 straps
# ============================================================================

source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/bank/settings.tcl
open_stage 2_4_taps
source $::env(FLOW_DIR)/common/supplies.tcl

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# The M6 straps are the bank's supply pins, where the top's M7 lands.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing \
  -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing \
  -pitch $m6_pitch -offset $m6_offset

# Row-end straps
# A row that ends beside a macro column or at the core edge gets a strap
# pair of its own just inside the end. Clock buffers stand at these ends,
# and each draws about 60 uA, which the 18 nm rails would otherwise carry to
# a strap pair that lies well inside the row or just beyond its end. Where
# a regular pair inside the row leaves no room, it serves the end itself.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set core_right [expr {double([[$block getCoreArea] xMax]) / $dbu}]
set pair_width [expr {2 * $m5_width + $m5_spacing}]

set regular_pairs {}
for {set left [expr {$core_left + $m5_offset - $m5_width / 2}]} \
    {$left + $pair_width <= $core_right} {set left [expr {$left + $m5_pitch}]} {
  lappend regular_pairs $left
}

set row_ends {}
set end_straps {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_ends [list [expr {double([$box xMin]) / $dbu}] 1]
  lappend row_ends [list [expr {double([$box xMax]) / $dbu}] -1]
}

foreach end [lsort -unique $row_ends] {
  lassign $end x inward
  set left [expr {$inward > 0 ? $x + $m5_end_inset : $x - $m5_end_inset - $pair_width}]
  foreach other $regular_pairs {
    if {$left < $other + $pair_width + $m5_pair_clearance && $other < $left + $pair_width + $m5_pair_clearance} {
      if {$inward > 0 ? $other >= $x : $other + $pair_width <= $x} {
        set left ""
        break
      }
      set left [expr {$inward > 0 ? $other + $pair_width + $m5_pair_clearance : $other - $m5_pair_clearance - $pair_width}]
    }
  }
  if {$left eq ""} {
    continue
  }
  puts [format "row end %.3f: strap pair from %.3f to %.3f" $x $left [expr {$left + $pair_width}]]
  add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing \
    -pitch $m5_pitch -offset [expr {$left + $m5_width / 2 - $core_left}] -number_of_straps 1
  lappend end_straps [list VSS [expr {$left + $m5_width / 2}]] \
    [list VDD [expr {$left + $m5_width * 1.5 + $m5_spacing}]]
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------
# Denser M5 straps cross the macro's horizontal M4 supply bars.
define_pdn_grid -name macro -voltage_domains CORE -macro -cells $macro_master \
  -halo [list $m5_macro_halo $m5_macro_halo $m5_macro_halo $m5_macro_halo]
add_pdn_stripe -grid macro -layer M5 -width $m5_width -spacing $m5_spacing \
  -pitch $m5_macro_pitch -offset [expr {$m5_macro_pitch / 4}]
add_pdn_connect -grid macro -layers {M4 M5}
add_pdn_connect -grid macro -layers {M5 M6}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

# A strap that the grid builder could not join is left out without an
# error, so every row-end strap is looked for.
foreach strap $end_straps {
  lassign $strap net x
  set found 0
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"
          && abs(([$box xMin] + [$box xMax]) / 2.0 / $dbu - $x) < 0.002} {
        set found 1
      }
    }
  }
  if {!$found} {
    error [format "row-end strap of %s at x = %.3f is missing" $net $x]
  }
}

# ----------------------------------------------------------------------------
# Landing points of the top's M7 straps
# ----------------------------------------------------------------------------
# The bank's sign-off feeds its grid at these points on M6.
set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set fp [open $reports_dir/$stage.sources w]
foreach net {VDD VSS} shift {0.0 0.5} {
  set rows {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M6"} {
        lappend rows [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      }
    }
  }
  for {set x [expr {$top_m7_offset + $shift * $top_m7_pitch}]} {$x < $die_width} {set x [expr {$x + $top_m7_pitch}]} {
    foreach y [lsort -real -unique $rows] {
      puts $fp [format "%s M6 %8.3f %8.3f" $net $x $y]
    }
  }
}
close $fp

save_stage
