# ============================================================================
# hme_bank.toml   Sign-off configuration of the bank partition
# ============================================================================

include = "signoff/hme_bank.limits.toml"
design = "designs/hme_bank.json"

[files]
synth = "build/hme_bank/synth/hme_bank.v"
def   = "build/hme_bank/final/hme_bank.def"
gds   = "build/hme_bank/final/hme_bank.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/hme_bank.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hme_bank.shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets of the bank
# ----------------------------------------------------------------------------
# Every bank port is registered, so 0.45 ns of the period lies outside.
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# ----------------------------------------------------------------------------
# Macro
# ----------------------------------------------------------------------------
# The kit's Liberty carries placeholder energy tables; the power view drops
# them so that each macro counts exactly its 3 mW estimate.
[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macro/fakeregfile_128x64.v"]
lib   = { typical = "build/kit/fakeregfile_128x64.lib" }

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# The scan stage also ties the test enable of the clock gates that synthesis
# inferred to test_mode, so the netlists are compared in functional mode.
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement, and inferred clock gates get their test enable there"

# ----------------------------------------------------------------------------
# Bench at the bank ports
# ----------------------------------------------------------------------------
# The top starts BIST in all eight banks at once and reads its status on the
# ring clock, so the BIST length and the held done are checked here.
[[extra_bench]]
top      = "hme_bank_tb"
files    = ["tb/hme_tb_pkg.sv", "tb/hme_bank_tb.sv"]
plusargs = ["+test=bist", "+test=bist_twice", "+test=lookup"]

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
[power]
mode     = "func"
workload = "test=virus"
# Power is averaged over the virus's steady section only, from the first
# edge at which the table is full and every bank reads and inserts each
# cycle to the last, as the run prints them. Reset, start-up, fill and
# drain would otherwise pull the average below the virus's power.
from_ns  = "virus_from_ns"
to_ns    = "virus_to_ns"

# ----------------------------------------------------------------------------
# Power sources of the bank
# ----------------------------------------------------------------------------
# The top's M7 straps land on the bank's M6 straps at these points (layer,
# x and y in um, in the bank's own frame): VDD every 10.8 um from x = 2.7,
# VSS half a pitch on, on every M6 strap of the net, one strap a line. They
# follow the floorplan and are listed again when the power grid changes.
sources.VDD = [
  ["M6", 2.7, 1.977], ["M6", 13.5, 1.977], ["M6", 24.3, 1.977], ["M6", 35.1, 1.977], ["M6", 45.9, 1.977], ["M6", 56.7, 1.977], ["M6", 67.5, 1.977], ["M6", 78.3, 1.977], ["M6", 89.1, 1.977], ["M6", 99.9, 1.977], ["M6", 110.7, 1.977],
  ["M6", 2.7, 7.377], ["M6", 13.5, 7.377], ["M6", 24.3, 7.377], ["M6", 35.1, 7.377], ["M6", 45.9, 7.377], ["M6", 56.7, 7.377], ["M6", 67.5, 7.377], ["M6", 78.3, 7.377], ["M6", 89.1, 7.377], ["M6", 99.9, 7.377], ["M6", 110.7, 7.377],
  ["M6", 2.7, 12.777], ["M6", 13.5, 12.777], ["M6", 24.3, 12.777], ["M6", 35.1, 12.777], ["M6", 45.9, 12.777], ["M6", 56.7, 12.777], ["M6", 67.5, 12.777], ["M6", 78.3, 12.777], ["M6", 89.1, 12.777], ["M6", 99.9, 12.777], ["M6", 110.7, 12.777],
  ["M6", 2.7, 18.177], ["M6", 13.5, 18.177], ["M6", 24.3, 18.177], ["M6", 35.1, 18.177], ["M6", 45.9, 18.177], ["M6", 56.7, 18.177], ["M6", 67.5, 18.177], ["M6", 78.3, 18.177], ["M6", 89.1, 18.177], ["M6", 99.9, 18.177], ["M6", 110.7, 18.177],
  ["M6", 2.7, 23.577], ["M6", 13.5, 23.577], ["M6", 24.3, 23.577], ["M6", 35.1, 23.577], ["M6", 45.9, 23.577], ["M6", 56.7, 23.577], ["M6", 67.5, 23.577], ["M6", 78.3, 23.577], ["M6", 89.1, 23.577], ["M6", 99.9, 23.577], ["M6", 110.7, 23.577],
  ["M6", 2.7, 28.977], ["M6", 13.5, 28.977], ["M6", 24.3, 28.977], ["M6", 35.1, 28.977], ["M6", 45.9, 28.977], ["M6", 56.7, 28.977], ["M6", 67.5, 28.977], ["M6", 78.3, 28.977], ["M6", 89.1, 28.977], ["M6", 99.9, 28.977], ["M6", 110.7, 28.977],
  ["M6", 2.7, 34.377], ["M6", 13.5, 34.377], ["M6", 24.3, 34.377], ["M6", 35.1, 34.377], ["M6", 45.9, 34.377], ["M6", 56.7, 34.377], ["M6", 67.5, 34.377], ["M6", 78.3, 34.377], ["M6", 89.1, 34.377], ["M6", 99.9, 34.377], ["M6", 110.7, 34.377],
  ["M6", 2.7, 39.777], ["M6", 13.5, 39.777], ["M6", 24.3, 39.777], ["M6", 35.1, 39.777], ["M6", 45.9, 39.777], ["M6", 56.7, 39.777], ["M6", 67.5, 39.777], ["M6", 78.3, 39.777], ["M6", 89.1, 39.777], ["M6", 99.9, 39.777], ["M6", 110.7, 39.777],
  ["M6", 2.7, 45.177], ["M6", 13.5, 45.177], ["M6", 24.3, 45.177], ["M6", 35.1, 45.177], ["M6", 45.9, 45.177], ["M6", 56.7, 45.177], ["M6", 67.5, 45.177], ["M6", 78.3, 45.177], ["M6", 89.1, 45.177], ["M6", 99.9, 45.177], ["M6", 110.7, 45.177],
  ["M6", 2.7, 50.577], ["M6", 13.5, 50.577], ["M6", 24.3, 50.577], ["M6", 35.1, 50.577], ["M6", 45.9, 50.577], ["M6", 56.7, 50.577], ["M6", 67.5, 50.577], ["M6", 78.3, 50.577], ["M6", 89.1, 50.577], ["M6", 99.9, 50.577], ["M6", 110.7, 50.577],
  ["M6", 2.7, 55.977], ["M6", 13.5, 55.977], ["M6", 24.3, 55.977], ["M6", 35.1, 55.977], ["M6", 45.9, 55.977], ["M6", 56.7, 55.977], ["M6", 67.5, 55.977], ["M6", 78.3, 55.977], ["M6", 89.1, 55.977], ["M6", 99.9, 55.977], ["M6", 110.7, 55.977],
  ["M6", 2.7, 61.377], ["M6", 13.5, 61.377], ["M6", 24.3, 61.377], ["M6", 35.1, 61.377], ["M6", 45.9, 61.377], ["M6", 56.7, 61.377], ["M6", 67.5, 61.377], ["M6", 78.3, 61.377], ["M6", 89.1, 61.377], ["M6", 99.9, 61.377], ["M6", 110.7, 61.377],
  ["M6", 2.7, 66.777], ["M6", 13.5, 66.777], ["M6", 24.3, 66.777], ["M6", 35.1, 66.777], ["M6", 45.9, 66.777], ["M6", 56.7, 66.777], ["M6", 67.5, 66.777], ["M6", 78.3, 66.777], ["M6", 89.1, 66.777], ["M6", 99.9, 66.777], ["M6", 110.7, 66.777],
  ["M6", 2.7, 72.177], ["M6", 13.5, 72.177], ["M6", 24.3, 72.177], ["M6", 35.1, 72.177], ["M6", 45.9, 72.177], ["M6", 56.7, 72.177], ["M6", 67.5, 72.177], ["M6", 78.3, 72.177], ["M6", 89.1, 72.177], ["M6", 99.9, 72.177], ["M6", 110.7, 72.177],
  ["M6", 2.7, 77.577], ["M6", 13.5, 77.577], ["M6", 24.3, 77.577], ["M6", 35.1, 77.577], ["M6", 45.9, 77.577], ["M6", 56.7, 77.577], ["M6", 67.5, 77.577], ["M6", 78.3, 77.577], ["M6", 89.1, 77.577], ["M6", 99.9, 77.577], ["M6", 110.7, 77.577],
  ["M6", 2.7, 82.977], ["M6", 13.5, 82.977], ["M6", 24.3, 82.977], ["M6", 35.1, 82.977], ["M6", 45.9, 82.977], ["M6", 56.7, 82.977], ["M6", 67.5, 82.977], ["M6", 78.3, 82.977], ["M6", 89.1, 82.977], ["M6", 99.9, 82.977], ["M6", 110.7, 82.977],
  ["M6", 2.7, 88.377], ["M6", 13.5, 88.377], ["M6", 24.3, 88.377], ["M6", 35.1, 88.377], ["M6", 45.9, 88.377], ["M6", 56.7, 88.377], ["M6", 67.5, 88.377], ["M6", 78.3, 88.377], ["M6", 89.1, 88.377], ["M6", 99.9, 88.377], ["M6", 110.7, 88.377],
]
sources.VSS = [
  ["M6", 8.1, 1.593], ["M6", 18.9, 1.593], ["M6", 29.7, 1.593], ["M6", 40.5, 1.593], ["M6", 51.3, 1.593], ["M6", 62.1, 1.593], ["M6", 72.9, 1.593], ["M6", 83.7, 1.593], ["M6", 94.5, 1.593], ["M6", 105.3, 1.593], ["M6", 116.1, 1.593],
  ["M6", 8.1, 6.993], ["M6", 18.9, 6.993], ["M6", 29.7, 6.993], ["M6", 40.5, 6.993], ["M6", 51.3, 6.993], ["M6", 62.1, 6.993], ["M6", 72.9, 6.993], ["M6", 83.7, 6.993], ["M6", 94.5, 6.993], ["M6", 105.3, 6.993], ["M6", 116.1, 6.993],
  ["M6", 8.1, 12.393], ["M6", 18.9, 12.393], ["M6", 29.7, 12.393], ["M6", 40.5, 12.393], ["M6", 51.3, 12.393], ["M6", 62.1, 12.393], ["M6", 72.9, 12.393], ["M6", 83.7, 12.393], ["M6", 94.5, 12.393], ["M6", 105.3, 12.393], ["M6", 116.1, 12.393],
  ["M6", 8.1, 17.793], ["M6", 18.9, 17.793], ["M6", 29.7, 17.793], ["M6", 40.5, 17.793], ["M6", 51.3, 17.793], ["M6", 62.1, 17.793], ["M6", 72.9, 17.793], ["M6", 83.7, 17.793], ["M6", 94.5, 17.793], ["M6", 105.3, 17.793], ["M6", 116.1, 17.793],
  ["M6", 8.1, 23.193], ["M6", 18.9, 23.193], ["M6", 29.7, 23.193], ["M6", 40.5, 23.193], ["M6", 51.3, 23.193], ["M6", 62.1, 23.193], ["M6", 72.9, 23.193], ["M6", 83.7, 23.193], ["M6", 94.5, 23.193], ["M6", 105.3, 23.193], ["M6", 116.1, 23.193],
  ["M6", 8.1, 28.593], ["M6", 18.9, 28.593], ["M6", 29.7, 28.593], ["M6", 40.5, 28.593], ["M6", 51.3, 28.593], ["M6", 62.1, 28.593], ["M6", 72.9, 28.593], ["M6", 83.7, 28.593], ["M6", 94.5, 28.593], ["M6", 105.3, 28.593], ["M6", 116.1, 28.593],
  ["M6", 8.1, 33.993], ["M6", 18.9, 33.993], ["M6", 29.7, 33.993], ["M6", 40.5, 33.993], ["M6", 51.3, 33.993], ["M6", 62.1, 33.993], ["M6", 72.9, 33.993], ["M6", 83.7, 33.993], ["M6", 94.5, 33.993], ["M6", 105.3, 33.993], ["M6", 116.1, 33.993],
  ["M6", 8.1, 39.393], ["M6", 18.9, 39.393], ["M6", 29.7, 39.393], ["M6", 40.5, 39.393], ["M6", 51.3, 39.393], ["M6", 62.1, 39.393], ["M6", 72.9, 39.393], ["M6", 83.7, 39.393], ["M6", 94.5, 39.393], ["M6", 105.3, 39.393], ["M6", 116.1, 39.393],
  ["M6", 8.1, 44.793], ["M6", 18.9, 44.793], ["M6", 29.7, 44.793], ["M6", 40.5, 44.793], ["M6", 51.3, 44.793], ["M6", 62.1, 44.793], ["M6", 72.9, 44.793], ["M6", 83.7, 44.793], ["M6", 94.5, 44.793], ["M6", 105.3, 44.793], ["M6", 116.1, 44.793],
  ["M6", 8.1, 50.193], ["M6", 18.9, 50.193], ["M6", 29.7, 50.193], ["M6", 40.5, 50.193], ["M6", 51.3, 50.193], ["M6", 62.1, 50.193], ["M6", 72.9, 50.193], ["M6", 83.7, 50.193], ["M6", 94.5, 50.193], ["M6", 105.3, 50.193], ["M6", 116.1, 50.193],
  ["M6", 8.1, 55.593], ["M6", 18.9, 55.593], ["M6", 29.7, 55.593], ["M6", 40.5, 55.593], ["M6", 51.3, 55.593], ["M6", 62.1, 55.593], ["M6", 72.9, 55.593], ["M6", 83.7, 55.593], ["M6", 94.5, 55.593], ["M6", 105.3, 55.593], ["M6", 116.1, 55.593],
  ["M6", 8.1, 60.993], ["M6", 18.9, 60.993], ["M6", 29.7, 60.993], ["M6", 40.5, 60.993], ["M6", 51.3, 60.993], ["M6", 62.1, 60.993], ["M6", 72.9, 60.993], ["M6", 83.7, 60.993], ["M6", 94.5, 60.993], ["M6", 105.3, 60.993], ["M6", 116.1, 60.993],
  ["M6", 8.1, 66.393], ["M6", 18.9, 66.393], ["M6", 29.7, 66.393], ["M6", 40.5, 66.393], ["M6", 51.3, 66.393], ["M6", 62.1, 66.393], ["M6", 72.9, 66.393], ["M6", 83.7, 66.393], ["M6", 94.5, 66.393], ["M6", 105.3, 66.393], ["M6", 116.1, 66.393],
  ["M6", 8.1, 71.793], ["M6", 18.9, 71.793], ["M6", 29.7, 71.793], ["M6", 40.5, 71.793], ["M6", 51.3, 71.793], ["M6", 62.1, 71.793], ["M6", 72.9, 71.793], ["M6", 83.7, 71.793], ["M6", 94.5, 71.793], ["M6", 105.3, 71.793], ["M6", 116.1, 71.793],
  ["M6", 8.1, 77.193], ["M6", 18.9, 77.193], ["M6", 29.7, 77.193], ["M6", 40.5, 77.193], ["M6", 51.3, 77.193], ["M6", 62.1, 77.193], ["M6", 72.9, 77.193], ["M6", 83.7, 77.193], ["M6", 94.5, 77.193], ["M6", 105.3, 77.193], ["M6", 116.1, 77.193],
  ["M6", 8.1, 82.593], ["M6", 18.9, 82.593], ["M6", 29.7, 82.593], ["M6", 40.5, 82.593], ["M6", 51.3, 82.593], ["M6", 62.1, 82.593], ["M6", 72.9, 82.593], ["M6", 83.7, 82.593], ["M6", 94.5, 82.593], ["M6", 105.3, 82.593], ["M6", 116.1, 82.593],
  ["M6", 8.1, 87.993], ["M6", 18.9, 87.993], ["M6", 29.7, 87.993], ["M6", 40.5, 87.993], ["M6", 51.3, 87.993], ["M6", 62.1, 87.993], ["M6", 72.9, 87.993], ["M6", 83.7, 87.993], ["M6", 94.5, 87.993], ["M6", 105.3, 87.993], ["M6", 116.1, 87.993],
]
