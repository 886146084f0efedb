# ============================================================================
# floorplan.tcl   Top outline from the bank size, rows in the spine
# ============================================================================

source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/top/settings.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEF)] {
  read_lef $lef
}
read_libraries
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_sdc $::env(SDC_FILE)

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set bank [$db findMaster $bank_master]
set bank_width [expr {double([$bank getWidth]) / $dbu}]
set bank_height [expr {double([$bank getHeight]) / $dbu}]
foreach lib [$db getLibs] {
  if {[$lib findSite $site] ne "NULL"} {
    set row_height [expr {double([[$lib findSite $site] getHeight]) / $dbu}]
  }
}

set die_width [expr {$bank_columns * $bank_width + ($bank_columns - 1) * $channel_width + 2 * $die_margin}]
set die_height [expr {$die_width / 2}]
set spine [expr {$die_height - 2 * $bank_height - 2 * $die_margin}]
if {abs($spine / $row_height - round($spine / $row_height)) > 1e-6} {
  error [format "spine of %.3f um is no whole number of rows" $spine]
}

# The core spans the bank rows too, so that the grid above M6 covers the
# banks; only the spine keeps rows.
set core_x0 $die_margin
set core_y0 $die_margin
set core_x1 [expr {$die_width - $die_margin}]
set core_y1 [expr {$die_height - $die_margin}]
initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Spine rows
# ----------------------------------------------------------------------------
set spine_y0 [expr {$core_y0 + $bank_height}]
set spine_y1 [expr {$spine_y0 + $spine}]
set row_y0 [expr {round(($spine_y0 + $row_halo) * $dbu)}]
set row_y1 [expr {round(($spine_y1 - $row_halo) * $dbu)}]
set rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $row_y0 || [$box yMax] > $row_y1} {
    odb::dbRow_destroy $row
  } else {
    incr rows
  }
}

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> size suffix]} {
    set master [$db findMaster SDFHx${size}_$suffix]
  }
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set row_area [expr {($core_x1 - $core_x0) * $rows * $row_height}]

set sizes [join [list \
  [format "bank_um          %7.3f x %7.3f" $bank_width $bank_height] \
  [format "die_um           %7.3f x %7.3f" $die_width $die_height] \
  [format "spine_um         %7.3f" $spine] \
  [format "channel_um       %7.3f" $channel_width] \
  [format "margin_um        %7.3f" $die_margin] \
  [format "spine_rows       %7d" $rows] \
  [format "row_area_um2     %9.1f" $row_area] \
  [format "cell_area_um2    %9.1f" $cell_area] \
  [format "spine_use_pct    %9.1f" [expr {100.0 * $cell_area / $row_area}]]] \n]
set fp [open $reports_dir/$stage.sizes w]
puts $fp $sizes
close $fp
puts $sizes

set_design_context
save_stage
