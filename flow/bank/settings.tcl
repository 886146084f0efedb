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
# Outline of the first synthesis (118.8 x 93.69 um), on which the top is
# planned: eleven M7 strap pitches wide, 341 rows high.
set frozen_die_width       118.8
set frozen_rows            341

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
# Half the M6 pitch, so that a clock buffer midway between two pairs loses
# about 1.2 mV on the rails rather than 2.4 mV
set m5_pitch               2.7
set m5_offset              0.3
set m5_macro_pitch         2.16
# A row-end strap pair stands two sites inside the end.
set m5_end_inset           0.108
# Gap from a row-end pair to a regular pair; at 0.144 um the grid builder
# dropped the nearer strap, since their vias crowd each other.
set m5_pair_clearance      0.192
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
set scan_chains            2
# Stripe width of the chain's up and down runs, about twice the flop pitch
set scan_stripe_width      2.4
set scan_port_buffer       BUFx2_ASAP7_75t_R
# A synchronizer's first stage never ends a chain.
set scan_keep_off_end      {*stage1*}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set placement_density      0.62
set placement_seed         1
# Tie cells are copied so that none feeds pins farther than this (um)
set tie_separation         10.0

# ----------------------------------------------------------------------------
# Timing behind the tree
# ----------------------------------------------------------------------------
# The flow times one mode with the test pins free and the scan ports on the
# functional budget (ps), so that repair sees the shift paths too.
set test_pins              {scan_en test_mode}
set scan_inputs            {scan_in*}
set scan_outputs           {scan_out*}
set scan_clock             core_clk
set scan_port_delay        450

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
set cts_root_buffer        BUFx12_ASAP7_75t_L
set cts_buffers            {BUFx12_ASAP7_75t_L}
# Skew and slew at the slow corner (ps); the tree keeps a share of the
# skew for routing, and the sign-off slew limit of 60 ps holds at typical.
set cts_max_skew           30
set cts_max_slew           60
# The macros' typical view asks 50 ps of hold at every corner, so their
# clock pins hang on their own branch that leads the flip-flops by about
# this much (ps, slow corner). The branch cells are tried in this order.
set macro_clock            core_clk
set macro_clock_pins       {rclk wclk}
set macro_clock_lead       50
set macro_clock_cells      {BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
# Each macro's own buffer stands this far west of its clock pins (um).
set macro_clock_buffer_gap 2.0

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Margins (ps) for routing and for the top, where flat timing read hold a
# few ps worse than the block alone
set repair_setup_margin    10
set repair_hold_margin     10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Layers closed over the macro's pin strip, from its west edge to where its
# own M4 obstruction begins (um)
set macro_pin_closed_layers {M5}
set macro_pin_strip        0.1

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Largest first, decap ahead of plain filler. The filler takes the Vt of
# its neighbours, so every flavour is offered.
set fill_cells             {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# Cells that the kit ships without a layout
set gds_empty_cells        {fake.*}
