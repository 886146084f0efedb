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

# ----------------------------------------------------------------------------
# Power sources of the top
# ----------------------------------------------------------------------------
# The package bumps feed the grid on M9 (layer, x and y in um): 50 bumps at
# 50 um in 10 columns and 5 rows centred on the die, the columns VDD and
# VSS in turn, each bump fed at five points along its strap over its 16 um
# pad, one bump a line. They follow the power grid stage's bump list and
# are listed again when the grid changes.
sources.VDD = [
  ["M9", 35.280, 22.140], ["M9", 35.280, 26.140], ["M9", 35.280, 30.140], ["M9", 35.280, 34.140], ["M9", 35.280, 38.140],
  ["M9", 35.280, 72.140], ["M9", 35.280, 76.140], ["M9", 35.280, 80.140], ["M9", 35.280, 84.140], ["M9", 35.280, 88.140],
  ["M9", 35.280, 122.140], ["M9", 35.280, 126.140], ["M9", 35.280, 130.140], ["M9", 35.280, 134.140], ["M9", 35.280, 138.140],
  ["M9", 35.280, 172.140], ["M9", 35.280, 176.140], ["M9", 35.280, 180.140], ["M9", 35.280, 184.140], ["M9", 35.280, 188.140],
  ["M9", 35.280, 222.140], ["M9", 35.280, 226.140], ["M9", 35.280, 230.140], ["M9", 35.280, 234.140], ["M9", 35.280, 238.140],
  ["M9", 135.280, 22.140], ["M9", 135.280, 26.140], ["M9", 135.280, 30.140], ["M9", 135.280, 34.140], ["M9", 135.280, 38.140],
  ["M9", 135.280, 72.140], ["M9", 135.280, 76.140], ["M9", 135.280, 80.140], ["M9", 135.280, 84.140], ["M9", 135.280, 88.140],
  ["M9", 135.280, 122.140], ["M9", 135.280, 126.140], ["M9", 135.280, 130.140], ["M9", 135.280, 134.140], ["M9", 135.280, 138.140],
  ["M9", 135.280, 172.140], ["M9", 135.280, 176.140], ["M9", 135.280, 180.140], ["M9", 135.280, 184.140], ["M9", 135.280, 188.140],
  ["M9", 135.280, 222.140], ["M9", 135.280, 226.140], ["M9", 135.280, 230.140], ["M9", 135.280, 234.140], ["M9", 135.280, 238.140],
  ["M9", 235.280, 22.140], ["M9", 235.280, 26.140], ["M9", 235.280, 30.140], ["M9", 235.280, 34.140], ["M9", 235.280, 38.140],
  ["M9", 235.280, 72.140], ["M9", 235.280, 76.140], ["M9", 235.280, 80.140], ["M9", 235.280, 84.140], ["M9", 235.280, 88.140],
  ["M9", 235.280, 122.140], ["M9", 235.280, 126.140], ["M9", 235.280, 130.140], ["M9", 235.280, 134.140], ["M9", 235.280, 138.140],
  ["M9", 235.280, 172.140], ["M9", 235.280, 176.140], ["M9", 235.280, 180.140], ["M9", 235.280, 184.140], ["M9", 235.280, 188.140],
  ["M9", 235.280, 222.140], ["M9", 235.280, 226.140], ["M9", 235.280, 230.140], ["M9", 235.280, 234.140], ["M9", 235.280, 238.140],
  ["M9", 335.280, 22.140], ["M9", 335.280, 26.140], ["M9", 335.280, 30.140], ["M9", 335.280, 34.140], ["M9", 335.280, 38.140],
  ["M9", 335.280, 72.140], ["M9", 335.280, 76.140], ["M9", 335.280, 80.140], ["M9", 335.280, 84.140], ["M9", 335.280, 88.140],
  ["M9", 335.280, 122.140], ["M9", 335.280, 126.140], ["M9", 335.280, 130.140], ["M9", 335.280, 134.140], ["M9", 335.280, 138.140],
  ["M9", 335.280, 172.140], ["M9", 335.280, 176.140], ["M9", 335.280, 180.140], ["M9", 335.280, 184.140], ["M9", 335.280, 188.140],
  ["M9", 335.280, 222.140], ["M9", 335.280, 226.140], ["M9", 335.280, 230.140], ["M9", 335.280, 234.140], ["M9", 335.280, 238.140],
  ["M9", 435.280, 22.140], ["M9", 435.280, 26.140], ["M9", 435.280, 30.140], ["M9", 435.280, 34.140], ["M9", 435.280, 38.140],
  ["M9", 435.280, 72.140], ["M9", 435.280, 76.140], ["M9", 435.280, 80.140], ["M9", 435.280, 84.140], ["M9", 435.280, 88.140],
  ["M9", 435.280, 122.140], ["M9", 435.280, 126.140], ["M9", 435.280, 130.140], ["M9", 435.280, 134.140], ["M9", 435.280, 138.140],
  ["M9", 435.280, 172.140], ["M9", 435.280, 176.140], ["M9", 435.280, 180.140], ["M9", 435.280, 184.140], ["M9", 435.280, 188.140],
  ["M9", 435.280, 222.140], ["M9", 435.280, 226.140], ["M9", 435.280, 230.140], ["M9", 435.280, 234.140], ["M9", 435.280, 238.140],
]
sources.VSS = [
  ["M9", 85.280, 22.140], ["M9", 85.280, 26.140], ["M9", 85.280, 30.140], ["M9", 85.280, 34.140], ["M9", 85.280, 38.140],
  ["M9", 85.280, 72.140], ["M9", 85.280, 76.140], ["M9", 85.280, 80.140], ["M9", 85.280, 84.140], ["M9", 85.280, 88.140],
  ["M9", 85.280, 122.140], ["M9", 85.280, 126.140], ["M9", 85.280, 130.140], ["M9", 85.280, 134.140], ["M9", 85.280, 138.140],
  ["M9", 85.280, 172.140], ["M9", 85.280, 176.140], ["M9", 85.280, 180.140], ["M9", 85.280, 184.140], ["M9", 85.280, 188.140],
  ["M9", 85.280, 222.140], ["M9", 85.280, 226.140], ["M9", 85.280, 230.140], ["M9", 85.280, 234.140], ["M9", 85.280, 238.140],
  ["M9", 185.280, 22.140], ["M9", 185.280, 26.140], ["M9", 185.280, 30.140], ["M9", 185.280, 34.140], ["M9", 185.280, 38.140],
  ["M9", 185.280, 72.140], ["M9", 185.280, 76.140], ["M9", 185.280, 80.140], ["M9", 185.280, 84.140], ["M9", 185.280, 88.140],
  ["M9", 185.280, 122.140], ["M9", 185.280, 126.140], ["M9", 185.280, 130.140], ["M9", 185.280, 134.140], ["M9", 185.280, 138.140],
  ["M9", 185.280, 172.140], ["M9", 185.280, 176.140], ["M9", 185.280, 180.140], ["M9", 185.280, 184.140], ["M9", 185.280, 188.140],
  ["M9", 185.280, 222.140], ["M9", 185.280, 226.140], ["M9", 185.280, 230.140], ["M9", 185.280, 234.140], ["M9", 185.280, 238.140],
  ["M9", 285.280, 22.140], ["M9", 285.280, 26.140], ["M9", 285.280, 30.140], ["M9", 285.280, 34.140], ["M9", 285.280, 38.140],
  ["M9", 285.280, 72.140], ["M9", 285.280, 76.140], ["M9", 285.280, 80.140], ["M9", 285.280, 84.140], ["M9", 285.280, 88.140],
  ["M9", 285.280, 122.140], ["M9", 285.280, 126.140], ["M9", 285.280, 130.140], ["M9", 285.280, 134.140], ["M9", 285.280, 138.140],
  ["M9", 285.280, 172.140], ["M9", 285.280, 176.140], ["M9", 285.280, 180.140], ["M9", 285.280, 184.140], ["M9", 285.280, 188.140],
  ["M9", 285.280, 222.140], ["M9", 285.280, 226.140], ["M9", 285.280, 230.140], ["M9", 285.280, 234.140], ["M9", 285.280, 238.140],
  ["M9", 385.280, 22.140], ["M9", 385.280, 26.140], ["M9", 385.280, 30.140], ["M9", 385.280, 34.140], ["M9", 385.280, 38.140],
  ["M9", 385.280, 72.140], ["M9", 385.280, 76.140], ["M9", 385.280, 80.140], ["M9", 385.280, 84.140], ["M9", 385.280, 88.140],
  ["M9", 385.280, 122.140], ["M9", 385.280, 126.140], ["M9", 385.280, 130.140], ["M9", 385.280, 134.140], ["M9", 385.280, 138.140],
  ["M9", 385.280, 172.140], ["M9", 385.280, 176.140], ["M9", 385.280, 180.140], ["M9", 385.280, 184.140], ["M9", 385.280, 188.140],
  ["M9", 385.280, 222.140], ["M9", 385.280, 226.140], ["M9", 385.280, 230.140], ["M9", 385.280, 234.140], ["M9", 385.280, 238.140],
  ["M9", 485.280, 22.140], ["M9", 485.280, 26.140], ["M9", 485.280, 30.140], ["M9", 485.280, 34.140], ["M9", 485.280, 38.140],
  ["M9", 485.280, 72.140], ["M9", 485.280, 76.140], ["M9", 485.280, 80.140], ["M9", 485.280, 84.140], ["M9", 485.280, 88.140],
  ["M9", 485.280, 122.140], ["M9", 485.280, 126.140], ["M9", 485.280, 130.140], ["M9", 485.280, 134.140], ["M9", 485.280, 138.140],
  ["M9", 485.280, 172.140], ["M9", 485.280, 176.140], ["M9", 485.280, 180.140], ["M9", 485.280, 184.140], ["M9", 485.280, 188.140],
  ["M9", 485.280, 222.140], ["M9", 485.280, 226.140], ["M9", 485.280, 230.140], ["M9", 485.280, 234.140], ["M9", 485.280, 238.140],
]
