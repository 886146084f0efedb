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

# ----------------------------------------------------------------------------
# Landing points of the top's M7 straps
# ----------------------------------------------------------------------------
# The bank's sign-off feeds its grid at these points on M6.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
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
