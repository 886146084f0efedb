# ============================================================================
# hme_top.toml   Sign-off configuration of the top level
# ============================================================================

include = "signoff/hme_top.limits.toml"
design = "designs/hme_top.json"

[files]
synth = "build/hme_top/synth/hme_top.v"
def   = "build/hme_top/final/hme_top.def"
gds   = "build/hme_top/final/hme_top.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/hme_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hme_top.shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "hme_bank"
lef   = "build/hme_bank/views/hme_bank.lef"
gds   = "build/hme_bank/final/hme_bank.gds"
lib   = { slow = "build/hme_bank/views/hme_bank_ss.lib", typical = "build/hme_bank/views/hme_bank_tt.lib", fast = "build/hme_bank/views/hme_bank_ff.lib" }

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
# Power
# ----------------------------------------------------------------------------
[power]
mode     = "func"
workload = "test=virus"
