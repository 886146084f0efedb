# ============================================================================
# macros.tcl   Eight macros in four columns at the north edge
# ============================================================================

source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/bank/settings.tcl
open_stage 2_1_floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set site_width [expr {double([[lindex [$block getRows] 0] getSpacing]) / $dbu}]

# ----------------------------------------------------------------------------
# Macros by master, ordered by their index
# ----------------------------------------------------------------------------
# Macro m holds row bits 64m to 64m+63, so column c (macros 2c and 2c+1)
# holds four neighbouring ways, whose logic its pins face.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    if {![regexp {\[(\d+)\]} [string map {\\ {}} [$inst getName]] -> index]} {
      error "macro [$inst getName] has no index in its name"
    }
    lappend macros [list $index $inst]
  }
}
set macros [lsort -integer -index 0 $macros]
if {[llength $macros] != 2 * $macro_columns} {
  error "found [llength $macros] instances of $macro_master, expected [expr {2 * $macro_columns}]"
}

# ----------------------------------------------------------------------------
# Columns
# ----------------------------------------------------------------------------
# Each column stands at the east end of its share of the width, with its
# pins (west edge, orientation R0) facing its own logic strip. The upper
# macro stands at the north core edge and the lower one abuts it.
set master [[lindex $macros 0 1] getMaster]
set macro_width [expr {double([$master getWidth]) / $dbu}]
set macro_height [expr {double([$master getHeight]) / $dbu}]
set share [expr {($core_x1 - $core_x0) / $macro_columns}]
set y_upper [expr {floor(($core_y1 - $macro_height) / $macro_y_grid) * $macro_y_grid}]
set y_lower [expr {$y_upper - $macro_height}]

foreach entry $macros {
  lassign $entry index inst
  set column [expr {$index / 2}]
  set east [expr {$core_x0 + ($column + 1) * $share}]
  set x [expr {$core_x0 + floor(($east - $macro_width - $core_x0) / $site_width) * $site_width}]
  set y [expr {$index % 2 ? $y_upper : $y_lower}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM

  # Keep-out beside the pins, under the column and along its east side
  if {$index % 2 == 0} {
    odb::dbBlockage_create $block \
      [expr {round(($x - $macro_halo_west) * $dbu)}] \
      [expr {round(($y_lower - $macro_halo_south) * $dbu)}] \
      [expr {round(min($x + $macro_width + $macro_halo_east, $core_x1) * $dbu)}] \
      [expr {round($core_y1 * $dbu)}]
  }
  puts [format "macro %d %-40s column %d at (%.3f, %.3f)" $index [$inst getName] $column $x $y]
}

save_stage
