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
# Clock-domain crossings
# ----------------------------------------------------------------------------
# Requests, acknowledges and status levels pass between core_clk and
# ring_clk through two-stage hme_sync synchronizers.
[[crossing]]
scheme = "synchroniser"
from   = ["u_core_control.settings_request_seen", "u_core_control.snapshot_request_seen",
          "u_core_control.status_bist_done", "u_core_control.status_bist_pass",
          "u_core_control.status_bist_refused", "u_core_control.status_bist_running",
          "u_core_control.status_enabled", "u_core_control.status_idle",
          "u_ring_node.bist_request", "u_ring_node.settings_request", "u_ring_node.snapshot_request"]
reason = "level requests and status into two-stage synchronizers"

# Settings and counter snapshots are held stable in their own domain and
# loaded by the other only after a synchronized request toggles.
[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.settings_tile_x0", "u_ring_node.settings_tile_x1", "u_ring_node.settings_tile_y0",
          "u_ring_node.settings_tile_y1", "u_ring_node.settings_sb128", "u_ring_node.settings_enable"]
reason = "settings held in the ring node until the core has taken them, loaded on the synchronized settings request"

[[crossing]]
scheme = "qualified"
from   = ["u_core_control.snapshot_inserts", "u_core_control.snapshot_probes", "u_core_control.snapshot_results"]
reason = "counter snapshots held in the core until the ring has read them, loaded on the synchronized snapshot acknowledge"

# Both resets enter only the reset synchronizers of each domain.
[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["core_rst_n", "ring_rst_n"]
to     = ["u_core_reset_sync.stage1", "u_core_reset_ring_sync.stage1",
          "u_ring_reset_sync.stage1", "u_ring_reset_core_sync.stage1"]
reason = "asynchronous resets into the synchronizers of both domains"

# Synthesis folds the test_mode bypass of the core reset synchronizer into
# the reset gating of the registers (an OA222 that takes the pin, the last
# stage and test_mode), so the search finds the raw pin there. With
# test_mode held at 0 in functional mode the pin cannot change them.
[[crossing]]
scheme = "other"
modes  = ["func"]
from   = ["core_rst_n"]
reason = "the synchronizer bypass is held off by test_mode = 0 but folded into the reset gating, so the pin's arcs remain"

# Scan inputs carry no data in functional mode.
[[crossing]]
scheme = "static"
modes  = ["func"]
from   = ["scan_in"]
reason = "scan_en is 0 in functional mode, so scan_in is never captured"

# ----------------------------------------------------------------------------
# Unread inputs
# ----------------------------------------------------------------------------
# With WAYS = 16 the tag holds hash bits 10 to 23, so the eight top bits of
# each lane's probe hash are not read. The port keeps its 32 bits for a build
# with fewer ways and a longer tag.
[[allow]]
what   = "unread_input"
names  = ["probe_hash[24]", "probe_hash[25]", "probe_hash[26]", "probe_hash[27]",
          "probe_hash[28]", "probe_hash[29]", "probe_hash[30]", "probe_hash[31]",
          "probe_hash[56]", "probe_hash[57]", "probe_hash[58]", "probe_hash[59]",
          "probe_hash[60]", "probe_hash[61]", "probe_hash[62]", "probe_hash[63]",
          "probe_hash[88]", "probe_hash[89]", "probe_hash[90]", "probe_hash[91]",
          "probe_hash[92]", "probe_hash[93]", "probe_hash[94]", "probe_hash[95]",
          "probe_hash[120]", "probe_hash[121]", "probe_hash[122]", "probe_hash[123]",
          "probe_hash[124]", "probe_hash[125]", "probe_hash[126]", "probe_hash[127]",
          "probe_hash[152]", "probe_hash[153]", "probe_hash[154]", "probe_hash[155]",
          "probe_hash[156]", "probe_hash[157]", "probe_hash[158]", "probe_hash[159]",
          "probe_hash[184]", "probe_hash[185]", "probe_hash[186]", "probe_hash[187]",
          "probe_hash[188]", "probe_hash[189]", "probe_hash[190]", "probe_hash[191]",
          "probe_hash[216]", "probe_hash[217]", "probe_hash[218]", "probe_hash[219]",
          "probe_hash[220]", "probe_hash[221]", "probe_hash[222]", "probe_hash[223]",
          "probe_hash[248]", "probe_hash[249]", "probe_hash[250]", "probe_hash[251]",
          "probe_hash[252]", "probe_hash[253]", "probe_hash[254]", "probe_hash[255]"]
reason = "with WAYS = 16 the 14-bit tag takes hash bits 10 to 23, and bits 24 to 31 of each lane are unused"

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
