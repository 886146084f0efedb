# ============================================================================
# hme_top.shift.sdc   Top-level constraints, scan shift mode
# ============================================================================
# Times in ps, loads in fF.

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 5000 [get_ports core_clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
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
# Shift holds the scan enable high through the whole mode.
set_case_analysis 1 [get_ports scan_en]
# Test mode opens the clock gates and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Drive and load
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# ----------------------------------------------------------------------------
# Ports on the core clock
# ----------------------------------------------------------------------------
# Every port is held to 2.0 ns in shift, the 40% share of the ring's budget.
set core_outside [at_mean_arrival core_clk]
set core_inputs [get_ports {recon_valid recon_data recon_x recon_y recon_cu recon_last recon_start
                            probe_valid probe_lane_valid probe_hash probe_x probe_y probe_cu probe_cu_x
                            probe_cu_y probe_cu_w probe_cu_h probe_pred_x probe_pred_y probe_start probe_tag
                            result_ready ref_in_valid ref_in_data scan_en test_mode
                            scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
                            scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]
                            scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_outputs [get_ports {recon_ready probe_ready result_valid result_tag result_lane result_cand_valid
                             result_mv_x result_mv_y result_cost ref_out_valid ref_out_data
                             scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
                             scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]
                             scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay  {*}$core_outside -max 2000 $core_inputs
set_input_delay  {*}$core_outside -min 0    $core_inputs
set_output_delay {*}$core_outside -max 2000 $core_outputs
set_output_delay {*}$core_outside -min 0    $core_outputs

# ----------------------------------------------------------------------------
# Ports on the ring clock
# ----------------------------------------------------------------------------
set ring_outside [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_valid ring_in_data ring_out_ready scan_in[16]}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_data scan_out[16]}]
set_input_delay  {*}$ring_outside -max 2000 $ring_inputs
set_input_delay  {*}$ring_outside -min 0    $ring_inputs
set_output_delay {*}$ring_outside -max 2000 $ring_outputs
set_output_delay {*}$ring_outside -min 0    $ring_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# Both resets are asynchronous and held deasserted through the shift, and
# the synchronizer bypass passes them on only as levels. Their delay is
# bounded to the ports' 2.0 ns share, and hold is not checked on them.
set_max_delay 2000 -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# ----------------------------------------------------------------------------
# Crossings between the core and ring clocks
# ----------------------------------------------------------------------------
# No chain crosses between the clocks; functional paths between them end at
# synchronizers or held data, so only their delay is bounded.
set_max_delay 5000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay 5000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
