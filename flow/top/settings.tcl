# ============================================================================
# settings.tcl   Top layout settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
# Top-level signals cross the banks on M7, above the banks' own M1 to M6.
set signal_layers          M2-M7
set clock_layers           M4-M7

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Four banks of 118.8 x 93.69 um stand in each row, with three channels and
# a margin m on every side. For a 2:1 die
#   width  = 4 x 118.8 + 3 x 10.8 + 2m  = 507.6 + 2m
#   height = 2 x 93.69 + spine + 2m     = width / 2
# so the spine is 66.42 - m high. A margin of 6.48 um (135 M5 tracks, 120
# sites) puts every bank pin on a top M5 track and leaves a spine of
# 59.94 um, exactly 222 rows. The die is then 520.56 x 260.28 um.
# The channel is one M7 strap pitch, so the banks stand 12 pitches apart
# and every bank sees the top's straps at the same place in its own frame.
set bank_master            hme_bank
set bank_columns           4
set channel_width          10.8
set die_margin             6.48
set site                   asap7sc7p5t
# Rows stop this far short of the banks, so that the outer rails keep clear
# of the banks' obstructions; 218 rows remain.
set row_halo               0.54

# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------
# Banks 0 to 3 stand west to east in the north row (R0), banks 4 to 7 under
# them mirrored about x (MX), so that every bank's pins face the spine.
set north_orientation      R0
set south_orientation      MX

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
set tap_master             TAPCELL_ASAP7_75t_R
set tap_distance           25

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# Rails and the M5 and M6 straps of the spine repeat the bank's grid.
set m5_width               0.12
set m5_spacing             0.072
set m5_pitch               5.4
set m5_offset              0.3
set m6_width               0.288
set m6_spacing             0.096
set m6_pitch               5.4
set m6_offset              0.513
# One more M6 pair over the spine's lowest rows, which hold the result port
# drivers (low_straps.tcl): the centres of its straps, power below ground,
# since the ground straps of M5 begin a row higher.
set m6_low_power           100.944
set m6_low_ground          101.328
# M7 crosses every bank at x = 2.7 + k x 10.8 (VDD) and 8.1 + k x 10.8
# (VSS) in the bank's frame, the landing points of the bank's sign-off.
# The core starts at the west edge of banks 0 and 4, so the offset is the
# same. 0.544 um is the widest M7 that the width table allows.
set m7_width               0.544
set m7_pitch               10.8
set m7_offset              2.7
# M8 and M9 carry nothing but power, so both are drawn as dense as the
# rules allow: 2.0 um straps (the widest) at the 1.0 um spacing of wide
# wires, a VDD and a VSS strap every 6.0 um.
set m8_width               2.0
set m8_pitch               6.0
set m8_offset              1.5
set m9_width               2.0
set m9_pitch               6.0
# Bumps sit at 50 um in 11 columns and 5 rows, centred on the die, with the
# nets alternating along rows and columns. A 16 um pad covers two or three
# M9 straps of its net, and is fed at points along each of them.
set bump_pitch             50.0
set bump_columns           11
set bump_rows              5
set bump_pad               16.0
set bump_points            5
# Via cut pitches that keep the kit's via spacing rules above M6
set v6_cut_pitch           0.078
set v7_cut_pitch           0.078
set v8_cut_pitch           0.114

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# North and south pins stand on every third M7 track and keep clear of the
# M7 straps; the reference bus takes every free M6 track of the spine.
set edge_pin_layer         M7
set edge_pin_step          3
set side_pin_layer         M6
set side_pin_step          1
set strap_clearance        0.1
set pin_group_gap          2.0
set pins_north             {recon_*}
set pins_south_middle      {core_clk core_rst_n}
set pins_south_centre      {probe_*}
set pins_south_west        {ring_* scan_* test_mode}
set pins_west              {ref_in_*}
set pins_east              {ref_out_*}
# Result lane b leaves below bank column b mod 4. Lane b holds bits
# [b x W/8 +: W/8] of each bus of width W.
set result_ports           {result_*}
set result_lanes           8

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_enable            scan_en
set gate_test_enable       test_mode
# The stages of every level and reset synchronizer stay plain flip-flops,
# outside the chains.
set scan_kept_flops        {*_sync.stage1* *_sync.stage2*}
# Chains 2b and 2b + 1 run through the two chains of bank b and then a
# share of the core_clk flip-flops in the spine beside it. The last chain
# holds the ring_clk flip-flops.
set scan_core_clock        core_clk
set scan_ring_clock        ring_clk
set bank_chains            2
set ring_chain             16
set scan_stripe_width      2.4
set scan_port_buffer       BUFx2_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Placement guides
# ----------------------------------------------------------------------------
# The first reference-bus stage stands at 28% of the die width and the
# second at 70%. The input run is the shortest, since its capture flops are
# clocked some 70 ps ahead of the mean arrival that the port budget counts
# from. The second stage keeps 12 um east of the probe queue and result
# pins of bank column 2, because its column of flip-flops blocks the
# horizontal tracks that those pins need. Each stage is a block of
# flip-flops, bit by bit at the height of its pins.
set reference_stages       {u_ref_stage1 u_ref_stage2}
set reference_fractions    {0.28 0.70}
set reference_slots        4
set reference_slot_pitch   2.16
# Each bank's probe queue stands in the spine rows next to the bank, under
# its probe pins, so that the read multiplexers lie between the entries and
# the pins. The eight entries of a bit stack in one column of eight rows,
# and the columns follow the order of the pins that they drive, 24 to a
# band. Four bands of 96 bits take 32 rows on each side of the spine and
# leave the middle 154 rows to the reference bus. Half of each band is
# left for the multiplexers.
set probe_queue            {u_probe_xbar.gen_bank[%d].u_queue}
set queue_columns          24
set queue_column_pitch     2.7
set queue_band_rows        8

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set placement_density      0.55
set placement_seed         1
set tie_separation         10.0

# ----------------------------------------------------------------------------
# Timing behind the tree
# ----------------------------------------------------------------------------
# The flow times one mode with the scan enable free, so that repair sees
# the shift paths too. test_mode stays at 0: free, it joins the reset pins
# through the synchronizer bypass to the ring outputs and their 4 ns
# budget, which no functional path has.
set test_pins              {scan_en}
# The ports of the core chains count from the mean core clock arrival with
# no outside delay, which is stricter than the functional bound on scan_in
# (from time zero, ahead of the tree). Every core chain ends beside its
# scan_out pin. The ring chain's ports keep their functional bounds.
set scan_inputs            {}
set scan_outputs           {}
for {set chain 0} {$chain < $ring_chain} {incr chain} {
  lappend scan_inputs "scan_in\[$chain\]"
  lappend scan_outputs "scan_out\[$chain\]"
}
set scan_clock             core_clk
set scan_port_delay        0
set scan_output_bound      714

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The core clock climbs the middle channel to a root buffer in the lowest
# spine row, which drives one trunk buffer amid each pair of bank columns,
# and each of these drives the taps of its two columns. A tap stands at the
# middle of its spine segment and takes every sink of the segment, the
# clock pins of its two banks included.
set core_clock             core_clk
set ring_clock             ring_clk
set bank_clock_pin         core_clk
set trunk_buffer           BUFx16f_ASAP7_75t_L
set ring_root_buffer       BUFx12_ASAP7_75t_L
# The trees below the taps and gates, with the bank's cells and limits
# (ps, slow corner)
set cts_root_buffer        BUFx12_ASAP7_75t_L
set cts_buffers            {BUFx12_ASAP7_75t_L}
set cts_max_skew           30
set cts_max_slew           60
# Two delay cells, about 35 ps at the slow corner, ahead of the clock pin of
# every result slice entry gate
set entry_gate_pattern     {u_probe_xbar.gen_bank*.u_result_slice.gen_entry*.u_clock_gate.u_icg}
set entry_gate_delay_cells {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_R}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Margins (ps) as in the bank
set repair_setup_margin    10
set repair_hold_margin     10
# On the routed top the repair mends only the ends that miss setup or hold
# on extracted wires. Sign-off extracts with the same rules, and the bank's
# flow read hold within 0.4 ps of it, so a small margin suffices; the 10 ps
# of the earlier stages took 6,900 cells here.
set eco_hold_margin        2
set input_port_buffer      BUFx4_ASAP7_75t_R
# Setup sizing aims 20 ps above zero, since the hold cells' new wires moved
# the ports' paths by up to 10 ps either way.
set eco_setup_margin       20
# At each corner alone the ports are timed as in sign-off. The fast
# corner's hold repair comes first and keeps a few ps for the faster
# threshold voltages that the slow corner's sizing then gives these paths.
set port_hold_margin       4
set port_setup_margin      15
# The last buffer changes keep this much of setup and hold at once. Hold
# keeps more, since sign-off read the fast corner's hold of the reference
# bus's input paths up to 9 ps below the flow's single-corner figure.
# Setup keeps 15 ps. The reference bus's input paths have at least 45 ps
# between setup at SS and hold at FF, and with 5 ps they ended at +0.5 ps
# in sign-off while their hold kept 19 ps or more.
set port_balance_margin      15
set port_balance_hold_margin 12
# A hold buffer is added only where setup has room for its slow-corner
# delay, about 20 ps beside the flip-flop, and the margin.
set port_hold_buffer         BUFx2_ASAP7_75t_R
set port_insert_setup_room   25
# A port end still under this setup slack after the swaps has the gates
# that drive it through single-load nets, up to the depth, moved beside it.
# The flow's parasitics are sign-off's, so the margin covers only the
# routing of the moved gates.
set port_move_margin         10
set port_move_depth          3

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Largest first, decap ahead of plain filler, in every flavour as in the
# bank
set fill_cells             {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# The memory has no layout in the kit, so its cell stays empty inside the
# bank's GDS.
set gds_empty_cells        {fake.*}
