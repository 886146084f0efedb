# ============================================================================
# route_repair_settings.tcl   Repair on routes without crosstalk cures
# ============================================================================

# On global routes the repair buffers every net that runs over a bank
# against crosstalk, which no limit asks for: at the top that was 21,000
# buffers and a setup loss of 350 ps. The cures stay off.
set_signoff_parts -noise_cures 0
