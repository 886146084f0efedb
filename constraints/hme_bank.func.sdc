# ============================================================================
# hme_bank.func.sdc   Bank constraints, functional mode
# ============================================================================
# Times in ps, loads in fF.

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 714 [get_ports core_clk]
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
# Clock gates run unbypassed in functional mode.
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Drive and load
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# ----------------------------------------------------------------------------
# Bank ports
# ----------------------------------------------------------------------------
# Every bank port is registered at both ends, so the path outside the bank
# gets 450 ps of the period and the bank keeps the rest.
set core_outside [at_mean_arrival core_clk]
set bank_inputs {}
foreach port [get_ports -filter "direction == input" *] {
    if {[get_full_name $port] in {core_clk scan_en test_mode}} continue
    if {[string match scan_in* [get_full_name $port]]} continue
    lappend bank_inputs $port
}
set bank_outputs {}
foreach port [get_ports -filter "direction == output" *] {
    if {[string match scan_out* [get_full_name $port]]} continue
    lappend bank_outputs $port
}
set_input_delay  {*}$core_outside -max 450 $bank_inputs
set_input_delay  {*}$core_outside -min 0   $bank_inputs
set_output_delay {*}$core_outside -max 450 $bank_outputs
set_output_delay {*}$core_outside -min 0   $bank_outputs

# ----------------------------------------------------------------------------
# Scan data
# ----------------------------------------------------------------------------
# Scan inputs and outputs carry no data in functional mode. Their paths are
# bounded to one period, to keep the wires short, and hold is not checked.
set_max_delay 714 -from [get_ports scan_in]
set_max_delay 714 -to [get_ports scan_out]
set_false_path -hold -from [get_ports scan_in]
set_false_path -hold -to [get_ports scan_out]
