# ============================================================================
# floorplan.tcl   Bank outline sized from the synthesized area
# ============================================================================

source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/bank/settings.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEF)] {
  read_lef $lef
}
read_libraries
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_sdc $::env(SDC_FILE)

# ----------------------------------------------------------------------------
# Area to place
# ----------------------------------------------------------------------------
# Flip-flops are counted at the size of the scan twin that replaces them.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> size suffix]} {
    set master [$db findMaster SDFHx${size}_$suffix]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set tap [$db findMaster $tap_master]
set tap_area [expr {double([$tap getWidth]) * [$tap getHeight] / $dbu / $dbu}]
set row_height [expr {double([$tap getHeight]) / $dbu}]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Each row holds a tap every tap distance and one at each end of each piece
# that the macro columns leave, which sets the tap area for a given width.
lassign $core_margins margin_bottom margin_top margin_left margin_right
set best_error ""
foreach steps {6 7 8 9 10 11 12 13 14 15 16} {
  set die_width [expr {$steps * $width_step}]
  set core_width [expr {$die_width - $margin_left - $margin_right}]
  set taps_per_row [expr {$core_width / $tap_distance + 2 * ($macro_columns + 1)}]
  set tap_share [expr {$taps_per_row * $tap_area / $core_width / $row_height}]
  set core_area [expr {($cell_area + $macro_area) / ($target_utilization - $tap_share)}]
  set error [expr {abs(log($core_area / $core_width / $core_width / $target_aspect))}]
  if {$best_error eq "" || $error < $best_error} {
    set best_error $error
    set best [list $die_width $core_width $core_area $tap_share]
  }
}
lassign $best die_width core_width core_area tap_share
set rows [expr {int(ceil($core_area / $core_width / $row_height))}]

# The outline is frozen once the top is planned around it, so that a new
# synthesis moves no pin or strap of the top.
if {[info exists frozen_die_width]} {
  set die_width $frozen_die_width
  set core_width [expr {$die_width - $margin_left - $margin_right}]
  set taps_per_row [expr {$core_width / $tap_distance + 2 * ($macro_columns + 1)}]
  set tap_share [expr {$taps_per_row * $tap_area / $core_width / $row_height}]
  set rows $frozen_rows
}
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + $margin_bottom + $margin_top}]

initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_left $margin_bottom \
                   [expr {$die_width - $margin_right}] [expr {$die_height - $margin_top}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set utilization [expr {($cell_area + $macro_area) / $core_width / $core_height + $tap_share}]
set sizes [join [list \
  [format "cell_area_um2    %9.1f" $cell_area] \
  [format "macro_area_um2   %9.1f" $macro_area] \
  [format "core_area_um2    %9.1f" [expr {$core_width * $core_height}]] \
  [format "core_um          %7.3f x %7.3f" $core_width $core_height] \
  [format "die_um           %7.3f x %7.3f" $die_width $die_height] \
  [format "tap_share_pct    %9.2f" [expr {100.0 * $tap_share}]] \
  [format "utilization_pct  %9.1f" [expr {100.0 * $utilization}]]] \n]
set fp [open $reports_dir/$stage.sizes w]
puts $fp $sizes
close $fp
puts $sizes

set_design_context
save_stage
