# ============================================================================
# hme_bank.shift.sdc   Bank constraints, scan shift mode
# ============================================================================
# Times in ps, loads in fF.

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 5000 [get_ports core_clk]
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
# Drive, load and port budgets
# ----------------------------------------------------------------------------
# Every port is held to 2.0 ns in shift, the same share as at the top.
set core_outside [at_mean_arrival core_clk]
set data_inputs {}
foreach port [get_ports -filter "direction == input" *] {
    if {[get_full_name $port] eq "core_clk"} continue
    lappend data_inputs $port
}
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]
set_input_delay  {*}$core_outside -max 2000 $data_inputs
set_input_delay  {*}$core_outside -min 0    $data_inputs
set_output_delay {*}$core_outside -max 2000 [all_outputs]
set_output_delay {*}$core_outside -min 0    [all_outputs]
