# ============================================================================
# banks.tcl   Eight banks in two rows around the spine
# ============================================================================

source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/top/settings.tcl
open_stage 2_1_floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# ----------------------------------------------------------------------------
# Banks by master, ordered by the number in their name
# ----------------------------------------------------------------------------
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $bank_master} {
    continue
  }
  if {![regexp {^u_bank(\d+)$} [$inst getName] -> index]} {
    error "bank [$inst getName] has no number in its name"
  }
  lappend banks [list $index $inst]
}
set banks [lsort -integer -index 0 $banks]
if {[llength $banks] != 2 * $bank_columns} {
  error "found [llength $banks] instances of $bank_master, expected [expr {2 * $bank_columns}]"
}

# ----------------------------------------------------------------------------
# Rows of banks
# ----------------------------------------------------------------------------
# Bank b and bank b + 4 share column b, and the south copy keeps the x of
# the north one, so both see the M7 straps at the same place.
set master [[lindex $banks 0 1] getMaster]
set bank_width [expr {double([$master getWidth]) / $dbu}]
set bank_height [expr {double([$master getHeight]) / $dbu}]
set bank_step [expr {$bank_width + $channel_width}]

set fp [open $reports_dir/$stage.banks w]
puts $fp [format "%-8s %6s %6s %9s %9s  %s" bank column row x_um y_um orientation]
foreach entry $banks {
  lassign $entry index inst
  set column [expr {$index % $bank_columns}]
  set north [expr {$index < $bank_columns}]
  set x [expr {$core_x0 + $column * $bank_step}]
  set y [expr {$north ? $core_y1 - $bank_height : $core_y0}]
  set orientation [expr {$north ? $north_orientation : $south_orientation}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM

  # The strap landings hold only while each bank stands on the M7 grid.
  set box [$inst getBBox]
  set placed_x [expr {double([$box xMin]) / $dbu}]
  set placed_y [expr {double([$box yMin]) / $dbu}]
  set grid_error [expr {fmod($placed_x - $core_x0 + 1e-6, $m7_pitch)}]
  if {$grid_error > 2e-6 || abs($placed_y - $y) > 1e-6} {
    error [format "%s placed at (%.3f, %.3f), off the strap grid or its row" [$inst getName] $placed_x $placed_y]
  }
  puts $fp [format "%-8s %6d %6s %9.3f %9.3f  %s" [$inst getName] $column \
    [expr {$north ? "north" : "south"}] $placed_x $placed_y [$inst getOrient]]
}
close $fp

save_stage
