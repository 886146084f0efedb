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
set ring_ports [get_ports {ring_in_valid ring_in_data ring_out_ready ring_in_ready ring_out_valid
                           ring_out_data ring_rst_n}]
set clock_ports [get_ports {core_clk ring_clk}]
set core_inputs {}
foreach port [get_ports -filter "direction == input" *] {
    if {[lsearch -exact [get_full_name $ring_ports] [get_full_name $port]] >= 0} continue
    if {[lsearch -exact [get_full_name $clock_ports] [get_full_name $port]] >= 0} continue
    if {[get_full_name $port] eq "scan_in[16]"} continue
    lappend core_inputs $port
}
set core_outputs {}
foreach port [get_ports -filter "direction == output" *] {
    if {[lsearch -exact [get_full_name $ring_ports] [get_full_name $port]] >= 0} continue
    if {[get_full_name $port] eq "scan_out[16]"} continue
    lappend core_outputs $port
}
set_input_delay  {*}$core_outside -max 2000 $core_inputs
set_input_delay  {*}$core_outside -min 0    $core_inputs
set_output_delay {*}$core_outside -max 2000 $core_outputs
set_output_delay {*}$core_outside -min 0    $core_outputs

# ----------------------------------------------------------------------------
# Ports on the ring clock
# ----------------------------------------------------------------------------
set ring_outside [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_valid ring_in_data ring_out_ready ring_rst_n scan_in[16]}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_data scan_out[16]}]
set_input_delay  {*}$ring_outside -max 2000 $ring_inputs
set_input_delay  {*}$ring_outside -min 0    $ring_inputs
set_output_delay {*}$ring_outside -max 2000 $ring_outputs
set_output_delay {*}$ring_outside -min 0    $ring_outputs

# ----------------------------------------------------------------------------
# Crossings between the core and ring clocks
# ----------------------------------------------------------------------------
# No chain crosses between the clocks; functional paths between them end at
# synchronizers or held data, so only their delay is bounded.
set_max_delay 5000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay 5000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
