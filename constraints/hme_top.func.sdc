# ============================================================================
# hme_top.func.sdc   Top-level constraints, functional mode
# ============================================================================
# Times in ps, loads in fF.

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 714 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The macro has a typical view only, so it takes twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# ----------------------------------------------------------------------------
# Test pins
# ----------------------------------------------------------------------------
# Scan is idle in functional mode.
set_case_analysis 0 [get_ports scan_en]
# Clock gates and reset synchronizers run unbypassed in functional mode.
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Drive and load
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# ----------------------------------------------------------------------------
# Reconstructed blocks, north edge
# ----------------------------------------------------------------------------
set core_outside [at_mean_arrival core_clk]
set recon_inputs [get_ports {recon_valid recon_data recon_x recon_y recon_cu recon_last recon_start}]
set_input_delay  {*}$core_outside -max 320 $recon_inputs
set_input_delay  {*}$core_outside -min 0   $recon_inputs
set_output_delay {*}$core_outside -max 320 [get_ports recon_ready]
set_output_delay {*}$core_outside -min 0   [get_ports recon_ready]

# ----------------------------------------------------------------------------
# Probe bundles, south edge
# ----------------------------------------------------------------------------
set probe_inputs [get_ports {probe_valid probe_lane_valid probe_hash probe_x probe_y probe_cu probe_cu_x
                             probe_cu_y probe_cu_w probe_cu_h probe_pred_x probe_pred_y probe_start probe_tag}]
set_input_delay  {*}$core_outside -max 290 $probe_inputs
set_input_delay  {*}$core_outside -min 0   $probe_inputs
set_output_delay {*}$core_outside -max 290 [get_ports probe_ready]
set_output_delay {*}$core_outside -min 0   [get_ports probe_ready]

# ----------------------------------------------------------------------------
# Result lanes, south edge
# ----------------------------------------------------------------------------
set result_outputs [get_ports {result_valid result_tag result_lane result_cand_valid result_mv_x
                               result_mv_y result_cost}]
set_output_delay {*}$core_outside -max 360 $result_outputs
set_output_delay {*}$core_outside -min 0   $result_outputs
set_input_delay  {*}$core_outside -max 360 [get_ports result_ready]
set_input_delay  {*}$core_outside -min 0   [get_ports result_ready]

# ----------------------------------------------------------------------------
# Reference bus pass-through, west to east
# ----------------------------------------------------------------------------
set_input_delay  {*}$core_outside -max 390 [get_ports {ref_in_valid ref_in_data}]
set_input_delay  {*}$core_outside -min 0   [get_ports {ref_in_valid ref_in_data}]
set_output_delay {*}$core_outside -max 390 [get_ports {ref_out_valid ref_out_data}]
set_output_delay {*}$core_outside -min 0   [get_ports {ref_out_valid ref_out_data}]

# ----------------------------------------------------------------------------
# CSR ring, on the ring clock
# ----------------------------------------------------------------------------
set ring_outside [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_valid ring_in_data ring_out_ready}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_data}]
set_input_delay  {*}$ring_outside -max 4000 $ring_inputs
set_input_delay  {*}$ring_outside -min 0    $ring_inputs
set_output_delay {*}$ring_outside -max 4000 $ring_outputs
set_output_delay {*}$ring_outside -min 0    $ring_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# Both resets are asynchronous and reach only reset synchronizers, in both
# domains. The bound keeps their wires short; hold is meaningless on them.
set_max_delay 714 -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# ----------------------------------------------------------------------------
# Crossings between the core and ring clocks
# ----------------------------------------------------------------------------
# Every path between the clocks ends at a synchronizer or at data held stable
# until a synchronized toggle loads it, so only the wire and logic delay is
# bounded, to one core period, and hold is not checked.
set_max_delay 714 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay 714 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Scan data
# ----------------------------------------------------------------------------
# Scan inputs and outputs carry no data in functional mode. Their paths are
# bounded to one period from the launching register, to keep the wires
# short, and hold is not checked. The scan outputs sit at the west end of
# the south edge, a bank's height from the nearest core flop, so a bound that
# also held the tree's insertion of some 500 ps would leave that run no time.
# Their budget proper is timed in shift mode.
set_max_delay 714 -from [get_ports scan_in]
set_max_delay 714 -ignore_clock_latency -to [get_ports scan_out]
set_false_path -hold -from [get_ports scan_in]
set_false_path -hold -to [get_ports scan_out]
