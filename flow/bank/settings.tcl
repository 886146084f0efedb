# ============================================================================
# settings.tcl   Bank layout settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
set signal_layers          M2-M6
set clock_layers           M4-M6

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set target_utilization     0.63
set target_aspect          [expr {94.0 / 112.0}]
# The die width is a whole number of top M7 strap pitches (power grid below).
set width_step             10.8
# Die to core: bottom (pin edge), top, left, right
set core_margins           {1.08 0.54 0.54 0.54}
set site                   asap7sc7p5t

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set macro_master           fakeregfile_128x64
set macro_columns          4
# Keep-out around each column of two macros: west (pin face), east, south
set macro_halo_west        1.08
set macro_halo_east        0.54
set macro_halo_south       1.08
# Pins of the macro lie on M4, which runs on a 0.048 um grid.
set macro_y_grid           0.048

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set pin_layer              M5
set pin_track_step         3
set pin_group_gap          1.0
# Groups from the middle of the south edge outwards
set pins_west              {{prb_*} {ins_*} {cfg_*}}
set pins_middle            {core_clk core_rst_n}
set pins_east              {{res_*} {bist_*} {scan_* test_mode}}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
set tap_master             TAPCELL_ASAP7_75t_R
set tap_distance           25
set tap_row_halo           1.08

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set m5_width               0.12
set m5_spacing             0.072
set m5_pitch               5.4
set m5_offset              0.3
set m5_macro_pitch         2.16
# The core straps stop this far from a macro, inside the row cut, so that
# the rails of the rows next to it still meet them.
set m5_macro_halo          0.54
set m6_width               0.288
set m6_spacing             0.096
set m6_pitch               5.4
set m6_offset              0.513
# The top's M7 straps cross the bank at these x positions in its own frame
# (VDD at offset + k * pitch, VSS half a pitch on), which holds for every
# bank because the bank pitch at the top is a whole number of M7 pitches.
set top_m7_pitch           10.8
set top_m7_offset          2.7

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_enable            scan_en
# Gates that synthesis infers take the same test enable as those of the RTL.
set gate_test_enable       test_mode

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set placement_density      0.62
set placement_seed         1
# Tie cells are copied so that none feeds pins farther than this (um)
set tie_separation         10.0
