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
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
[power]
mode     = "func"
workload = "test=virus"
