# ============================================================================
# hme_top.toml   Sign-off configuration of the top level
# ============================================================================

include = "signoff/hme_top.limits.toml"
design = "designs/hme_top.json"

# Every tool's time-out is multiplied by four. In run hme_release_5 the
# timing audit of the functional mode at SS took 54 minutes of its 60, since
# it searches from each of the 1,605 inputs twice (0.66 s a search) and its
# time does not depend on the constraints. A machine that ran that step
# about 2.5 times slower stopped it at the 60-minute time-out, with about a
# third of its searches left. Four times the time-out covers such a machine
# with a margin of about 1.7.
patience = 4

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
# Power is averaged over the virus's steady section only, from the first
# edge at which the table is full and every bank reads and inserts each
# cycle to the last, as the run prints them. Reset, start-up, fill and
# drain would otherwise pull the average below the virus's power.
from_ns  = "virus_from_ns"
to_ns    = "virus_to_ns"
# Each bank counts its own sign-off figure at the virus over the steady
# section (run bank-power-window), so that the top's drop carries the banks'
# current also where that run's folder is absent.
macro_mw.hme_bank = 63.59

# ----------------------------------------------------------------------------
# Power sources of the top
# ----------------------------------------------------------------------------
# The package bumps feed the grid on M9 (layer, x and y in um): 55 bumps at
# 50 um in 11 columns and 5 rows centred on the die, VDD and VSS alternating
# along rows and columns. Each bump is fed at five points along every M9
# strap of its net under its 16 um pad. The lists are the power grid stage's
# report 2_4_pdn.sources.toml, copied here whenever the grid changes.
sources.VDD = [
  ["M9", 10.280, 22.140],
  ["M9", 10.280, 26.140],
  ["M9", 10.280, 30.140],
  ["M9", 10.280, 34.140],
  ["M9", 10.280, 38.140],
  ["M9", 16.280, 22.140],
  ["M9", 16.280, 26.140],
  ["M9", 16.280, 30.140],
  ["M9", 16.280, 34.140],
  ["M9", 16.280, 38.140],
  ["M9", 10.280, 122.140],
  ["M9", 10.280, 126.140],
  ["M9", 10.280, 130.140],
  ["M9", 10.280, 134.140],
  ["M9", 10.280, 138.140],
  ["M9", 16.280, 122.140],
  ["M9", 16.280, 126.140],
  ["M9", 16.280, 130.140],
  ["M9", 16.280, 134.140],
  ["M9", 16.280, 138.140],
  ["M9", 10.280, 222.140],
  ["M9", 10.280, 226.140],
  ["M9", 10.280, 230.140],
  ["M9", 10.280, 234.140],
  ["M9", 10.280, 238.140],
  ["M9", 16.280, 222.140],
  ["M9", 16.280, 226.140],
  ["M9", 16.280, 230.140],
  ["M9", 16.280, 234.140],
  ["M9", 16.280, 238.140],
  ["M9", 58.280, 72.140],
  ["M9", 58.280, 76.140],
  ["M9", 58.280, 80.140],
  ["M9", 58.280, 84.140],
  ["M9", 58.280, 88.140],
  ["M9", 64.280, 72.140],
  ["M9", 64.280, 76.140],
  ["M9", 64.280, 80.140],
  ["M9", 64.280, 84.140],
  ["M9", 64.280, 88.140],
  ["M9", 58.280, 172.140],
  ["M9", 58.280, 176.140],
  ["M9", 58.280, 180.140],
  ["M9", 58.280, 184.140],
  ["M9", 58.280, 188.140],
  ["M9", 64.280, 172.140],
  ["M9", 64.280, 176.140],
  ["M9", 64.280, 180.140],
  ["M9", 64.280, 184.140],
  ["M9", 64.280, 188.140],
  ["M9", 106.280, 22.140],
  ["M9", 106.280, 26.140],
  ["M9", 106.280, 30.140],
  ["M9", 106.280, 34.140],
  ["M9", 106.280, 38.140],
  ["M9", 112.280, 22.140],
  ["M9", 112.280, 26.140],
  ["M9", 112.280, 30.140],
  ["M9", 112.280, 34.140],
  ["M9", 112.280, 38.140],
  ["M9", 106.280, 122.140],
  ["M9", 106.280, 126.140],
  ["M9", 106.280, 130.140],
  ["M9", 106.280, 134.140],
  ["M9", 106.280, 138.140],
  ["M9", 112.280, 122.140],
  ["M9", 112.280, 126.140],
  ["M9", 112.280, 130.140],
  ["M9", 112.280, 134.140],
  ["M9", 112.280, 138.140],
  ["M9", 106.280, 222.140],
  ["M9", 106.280, 226.140],
  ["M9", 106.280, 230.140],
  ["M9", 106.280, 234.140],
  ["M9", 106.280, 238.140],
  ["M9", 112.280, 222.140],
  ["M9", 112.280, 226.140],
  ["M9", 112.280, 230.140],
  ["M9", 112.280, 234.140],
  ["M9", 112.280, 238.140],
  ["M9", 154.280, 72.140],
  ["M9", 154.280, 76.140],
  ["M9", 154.280, 80.140],
  ["M9", 154.280, 84.140],
  ["M9", 154.280, 88.140],
  ["M9", 160.280, 72.140],
  ["M9", 160.280, 76.140],
  ["M9", 160.280, 80.140],
  ["M9", 160.280, 84.140],
  ["M9", 160.280, 88.140],
  ["M9", 166.280, 72.140],
  ["M9", 166.280, 76.140],
  ["M9", 166.280, 80.140],
  ["M9", 166.280, 84.140],
  ["M9", 166.280, 88.140],
  ["M9", 154.280, 172.140],
  ["M9", 154.280, 176.140],
  ["M9", 154.280, 180.140],
  ["M9", 154.280, 184.140],
  ["M9", 154.280, 188.140],
  ["M9", 160.280, 172.140],
  ["M9", 160.280, 176.140],
  ["M9", 160.280, 180.140],
  ["M9", 160.280, 184.140],
  ["M9", 160.280, 188.140],
  ["M9", 166.280, 172.140],
  ["M9", 166.280, 176.140],
  ["M9", 166.280, 180.140],
  ["M9", 166.280, 184.140],
  ["M9", 166.280, 188.140],
  ["M9", 208.280, 22.140],
  ["M9", 208.280, 26.140],
  ["M9", 208.280, 30.140],
  ["M9", 208.280, 34.140],
  ["M9", 208.280, 38.140],
  ["M9", 214.280, 22.140],
  ["M9", 214.280, 26.140],
  ["M9", 214.280, 30.140],
  ["M9", 214.280, 34.140],
  ["M9", 214.280, 38.140],
  ["M9", 208.280, 122.140],
  ["M9", 208.280, 126.140],
  ["M9", 208.280, 130.140],
  ["M9", 208.280, 134.140],
  ["M9", 208.280, 138.140],
  ["M9", 214.280, 122.140],
  ["M9", 214.280, 126.140],
  ["M9", 214.280, 130.140],
  ["M9", 214.280, 134.140],
  ["M9", 214.280, 138.140],
  ["M9", 208.280, 222.140],
  ["M9", 208.280, 226.140],
  ["M9", 208.280, 230.140],
  ["M9", 208.280, 234.140],
  ["M9", 208.280, 238.140],
  ["M9", 214.280, 222.140],
  ["M9", 214.280, 226.140],
  ["M9", 214.280, 230.140],
  ["M9", 214.280, 234.140],
  ["M9", 214.280, 238.140],
  ["M9", 256.280, 72.140],
  ["M9", 256.280, 76.140],
  ["M9", 256.280, 80.140],
  ["M9", 256.280, 84.140],
  ["M9", 256.280, 88.140],
  ["M9", 262.280, 72.140],
  ["M9", 262.280, 76.140],
  ["M9", 262.280, 80.140],
  ["M9", 262.280, 84.140],
  ["M9", 262.280, 88.140],
  ["M9", 256.280, 172.140],
  ["M9", 256.280, 176.140],
  ["M9", 256.280, 180.140],
  ["M9", 256.280, 184.140],
  ["M9", 256.280, 188.140],
  ["M9", 262.280, 172.140],
  ["M9", 262.280, 176.140],
  ["M9", 262.280, 180.140],
  ["M9", 262.280, 184.140],
  ["M9", 262.280, 188.140],
  ["M9", 304.280, 22.140],
  ["M9", 304.280, 26.140],
  ["M9", 304.280, 30.140],
  ["M9", 304.280, 34.140],
  ["M9", 304.280, 38.140],
  ["M9", 310.280, 22.140],
  ["M9", 310.280, 26.140],
  ["M9", 310.280, 30.140],
  ["M9", 310.280, 34.140],
  ["M9", 310.280, 38.140],
  ["M9", 316.280, 22.140],
  ["M9", 316.280, 26.140],
  ["M9", 316.280, 30.140],
  ["M9", 316.280, 34.140],
  ["M9", 316.280, 38.140],
  ["M9", 304.280, 122.140],
  ["M9", 304.280, 126.140],
  ["M9", 304.280, 130.140],
  ["M9", 304.280, 134.140],
  ["M9", 304.280, 138.140],
  ["M9", 310.280, 122.140],
  ["M9", 310.280, 126.140],
  ["M9", 310.280, 130.140],
  ["M9", 310.280, 134.140],
  ["M9", 310.280, 138.140],
  ["M9", 316.280, 122.140],
  ["M9", 316.280, 126.140],
  ["M9", 316.280, 130.140],
  ["M9", 316.280, 134.140],
  ["M9", 316.280, 138.140],
  ["M9", 304.280, 222.140],
  ["M9", 304.280, 226.140],
  ["M9", 304.280, 230.140],
  ["M9", 304.280, 234.140],
  ["M9", 304.280, 238.140],
  ["M9", 310.280, 222.140],
  ["M9", 310.280, 226.140],
  ["M9", 310.280, 230.140],
  ["M9", 310.280, 234.140],
  ["M9", 310.280, 238.140],
  ["M9", 316.280, 222.140],
  ["M9", 316.280, 226.140],
  ["M9", 316.280, 230.140],
  ["M9", 316.280, 234.140],
  ["M9", 316.280, 238.140],
  ["M9", 358.280, 72.140],
  ["M9", 358.280, 76.140],
  ["M9", 358.280, 80.140],
  ["M9", 358.280, 84.140],
  ["M9", 358.280, 88.140],
  ["M9", 364.280, 72.140],
  ["M9", 364.280, 76.140],
  ["M9", 364.280, 80.140],
  ["M9", 364.280, 84.140],
  ["M9", 364.280, 88.140],
  ["M9", 358.280, 172.140],
  ["M9", 358.280, 176.140],
  ["M9", 358.280, 180.140],
  ["M9", 358.280, 184.140],
  ["M9", 358.280, 188.140],
  ["M9", 364.280, 172.140],
  ["M9", 364.280, 176.140],
  ["M9", 364.280, 180.140],
  ["M9", 364.280, 184.140],
  ["M9", 364.280, 188.140],
  ["M9", 406.280, 22.140],
  ["M9", 406.280, 26.140],
  ["M9", 406.280, 30.140],
  ["M9", 406.280, 34.140],
  ["M9", 406.280, 38.140],
  ["M9", 412.280, 22.140],
  ["M9", 412.280, 26.140],
  ["M9", 412.280, 30.140],
  ["M9", 412.280, 34.140],
  ["M9", 412.280, 38.140],
  ["M9", 406.280, 122.140],
  ["M9", 406.280, 126.140],
  ["M9", 406.280, 130.140],
  ["M9", 406.280, 134.140],
  ["M9", 406.280, 138.140],
  ["M9", 412.280, 122.140],
  ["M9", 412.280, 126.140],
  ["M9", 412.280, 130.140],
  ["M9", 412.280, 134.140],
  ["M9", 412.280, 138.140],
  ["M9", 406.280, 222.140],
  ["M9", 406.280, 226.140],
  ["M9", 406.280, 230.140],
  ["M9", 406.280, 234.140],
  ["M9", 406.280, 238.140],
  ["M9", 412.280, 222.140],
  ["M9", 412.280, 226.140],
  ["M9", 412.280, 230.140],
  ["M9", 412.280, 234.140],
  ["M9", 412.280, 238.140],
  ["M9", 454.280, 72.140],
  ["M9", 454.280, 76.140],
  ["M9", 454.280, 80.140],
  ["M9", 454.280, 84.140],
  ["M9", 454.280, 88.140],
  ["M9", 460.280, 72.140],
  ["M9", 460.280, 76.140],
  ["M9", 460.280, 80.140],
  ["M9", 460.280, 84.140],
  ["M9", 460.280, 88.140],
  ["M9", 466.280, 72.140],
  ["M9", 466.280, 76.140],
  ["M9", 466.280, 80.140],
  ["M9", 466.280, 84.140],
  ["M9", 466.280, 88.140],
  ["M9", 454.280, 172.140],
  ["M9", 454.280, 176.140],
  ["M9", 454.280, 180.140],
  ["M9", 454.280, 184.140],
  ["M9", 454.280, 188.140],
  ["M9", 460.280, 172.140],
  ["M9", 460.280, 176.140],
  ["M9", 460.280, 180.140],
  ["M9", 460.280, 184.140],
  ["M9", 460.280, 188.140],
  ["M9", 466.280, 172.140],
  ["M9", 466.280, 176.140],
  ["M9", 466.280, 180.140],
  ["M9", 466.280, 184.140],
  ["M9", 466.280, 188.140],
  ["M9", 508.280, 22.140],
  ["M9", 508.280, 26.140],
  ["M9", 508.280, 30.140],
  ["M9", 508.280, 34.140],
  ["M9", 508.280, 38.140],
  ["M9", 508.280, 122.140],
  ["M9", 508.280, 126.140],
  ["M9", 508.280, 130.140],
  ["M9", 508.280, 134.140],
  ["M9", 508.280, 138.140],
  ["M9", 508.280, 222.140],
  ["M9", 508.280, 226.140],
  ["M9", 508.280, 230.140],
  ["M9", 508.280, 234.140],
  ["M9", 508.280, 238.140]
]
sources.VSS = [
  ["M9", 13.280, 72.140],
  ["M9", 13.280, 76.140],
  ["M9", 13.280, 80.140],
  ["M9", 13.280, 84.140],
  ["M9", 13.280, 88.140],
  ["M9", 13.280, 172.140],
  ["M9", 13.280, 176.140],
  ["M9", 13.280, 180.140],
  ["M9", 13.280, 184.140],
  ["M9", 13.280, 188.140],
  ["M9", 55.280, 22.140],
  ["M9", 55.280, 26.140],
  ["M9", 55.280, 30.140],
  ["M9", 55.280, 34.140],
  ["M9", 55.280, 38.140],
  ["M9", 61.280, 22.140],
  ["M9", 61.280, 26.140],
  ["M9", 61.280, 30.140],
  ["M9", 61.280, 34.140],
  ["M9", 61.280, 38.140],
  ["M9", 67.280, 22.140],
  ["M9", 67.280, 26.140],
  ["M9", 67.280, 30.140],
  ["M9", 67.280, 34.140],
  ["M9", 67.280, 38.140],
  ["M9", 55.280, 122.140],
  ["M9", 55.280, 126.140],
  ["M9", 55.280, 130.140],
  ["M9", 55.280, 134.140],
  ["M9", 55.280, 138.140],
  ["M9", 61.280, 122.140],
  ["M9", 61.280, 126.140],
  ["M9", 61.280, 130.140],
  ["M9", 61.280, 134.140],
  ["M9", 61.280, 138.140],
  ["M9", 67.280, 122.140],
  ["M9", 67.280, 126.140],
  ["M9", 67.280, 130.140],
  ["M9", 67.280, 134.140],
  ["M9", 67.280, 138.140],
  ["M9", 55.280, 222.140],
  ["M9", 55.280, 226.140],
  ["M9", 55.280, 230.140],
  ["M9", 55.280, 234.140],
  ["M9", 55.280, 238.140],
  ["M9", 61.280, 222.140],
  ["M9", 61.280, 226.140],
  ["M9", 61.280, 230.140],
  ["M9", 61.280, 234.140],
  ["M9", 61.280, 238.140],
  ["M9", 67.280, 222.140],
  ["M9", 67.280, 226.140],
  ["M9", 67.280, 230.140],
  ["M9", 67.280, 234.140],
  ["M9", 67.280, 238.140],
  ["M9", 103.280, 72.140],
  ["M9", 103.280, 76.140],
  ["M9", 103.280, 80.140],
  ["M9", 103.280, 84.140],
  ["M9", 103.280, 88.140],
  ["M9", 109.280, 72.140],
  ["M9", 109.280, 76.140],
  ["M9", 109.280, 80.140],
  ["M9", 109.280, 84.140],
  ["M9", 109.280, 88.140],
  ["M9", 115.280, 72.140],
  ["M9", 115.280, 76.140],
  ["M9", 115.280, 80.140],
  ["M9", 115.280, 84.140],
  ["M9", 115.280, 88.140],
  ["M9", 103.280, 172.140],
  ["M9", 103.280, 176.140],
  ["M9", 103.280, 180.140],
  ["M9", 103.280, 184.140],
  ["M9", 103.280, 188.140],
  ["M9", 109.280, 172.140],
  ["M9", 109.280, 176.140],
  ["M9", 109.280, 180.140],
  ["M9", 109.280, 184.140],
  ["M9", 109.280, 188.140],
  ["M9", 115.280, 172.140],
  ["M9", 115.280, 176.140],
  ["M9", 115.280, 180.140],
  ["M9", 115.280, 184.140],
  ["M9", 115.280, 188.140],
  ["M9", 157.280, 22.140],
  ["M9", 157.280, 26.140],
  ["M9", 157.280, 30.140],
  ["M9", 157.280, 34.140],
  ["M9", 157.280, 38.140],
  ["M9", 163.280, 22.140],
  ["M9", 163.280, 26.140],
  ["M9", 163.280, 30.140],
  ["M9", 163.280, 34.140],
  ["M9", 163.280, 38.140],
  ["M9", 157.280, 122.140],
  ["M9", 157.280, 126.140],
  ["M9", 157.280, 130.140],
  ["M9", 157.280, 134.140],
  ["M9", 157.280, 138.140],
  ["M9", 163.280, 122.140],
  ["M9", 163.280, 126.140],
  ["M9", 163.280, 130.140],
  ["M9", 163.280, 134.140],
  ["M9", 163.280, 138.140],
  ["M9", 157.280, 222.140],
  ["M9", 157.280, 226.140],
  ["M9", 157.280, 230.140],
  ["M9", 157.280, 234.140],
  ["M9", 157.280, 238.140],
  ["M9", 163.280, 222.140],
  ["M9", 163.280, 226.140],
  ["M9", 163.280, 230.140],
  ["M9", 163.280, 234.140],
  ["M9", 163.280, 238.140],
  ["M9", 205.280, 72.140],
  ["M9", 205.280, 76.140],
  ["M9", 205.280, 80.140],
  ["M9", 205.280, 84.140],
  ["M9", 205.280, 88.140],
  ["M9", 211.280, 72.140],
  ["M9", 211.280, 76.140],
  ["M9", 211.280, 80.140],
  ["M9", 211.280, 84.140],
  ["M9", 211.280, 88.140],
  ["M9", 217.280, 72.140],
  ["M9", 217.280, 76.140],
  ["M9", 217.280, 80.140],
  ["M9", 217.280, 84.140],
  ["M9", 217.280, 88.140],
  ["M9", 205.280, 172.140],
  ["M9", 205.280, 176.140],
  ["M9", 205.280, 180.140],
  ["M9", 205.280, 184.140],
  ["M9", 205.280, 188.140],
  ["M9", 211.280, 172.140],
  ["M9", 211.280, 176.140],
  ["M9", 211.280, 180.140],
  ["M9", 211.280, 184.140],
  ["M9", 211.280, 188.140],
  ["M9", 217.280, 172.140],
  ["M9", 217.280, 176.140],
  ["M9", 217.280, 180.140],
  ["M9", 217.280, 184.140],
  ["M9", 217.280, 188.140],
  ["M9", 253.280, 22.140],
  ["M9", 253.280, 26.140],
  ["M9", 253.280, 30.140],
  ["M9", 253.280, 34.140],
  ["M9", 253.280, 38.140],
  ["M9", 259.280, 22.140],
  ["M9", 259.280, 26.140],
  ["M9", 259.280, 30.140],
  ["M9", 259.280, 34.140],
  ["M9", 259.280, 38.140],
  ["M9", 265.280, 22.140],
  ["M9", 265.280, 26.140],
  ["M9", 265.280, 30.140],
  ["M9", 265.280, 34.140],
  ["M9", 265.280, 38.140],
  ["M9", 253.280, 122.140],
  ["M9", 253.280, 126.140],
  ["M9", 253.280, 130.140],
  ["M9", 253.280, 134.140],
  ["M9", 253.280, 138.140],
  ["M9", 259.280, 122.140],
  ["M9", 259.280, 126.140],
  ["M9", 259.280, 130.140],
  ["M9", 259.280, 134.140],
  ["M9", 259.280, 138.140],
  ["M9", 265.280, 122.140],
  ["M9", 265.280, 126.140],
  ["M9", 265.280, 130.140],
  ["M9", 265.280, 134.140],
  ["M9", 265.280, 138.140],
  ["M9", 253.280, 222.140],
  ["M9", 253.280, 226.140],
  ["M9", 253.280, 230.140],
  ["M9", 253.280, 234.140],
  ["M9", 253.280, 238.140],
  ["M9", 259.280, 222.140],
  ["M9", 259.280, 226.140],
  ["M9", 259.280, 230.140],
  ["M9", 259.280, 234.140],
  ["M9", 259.280, 238.140],
  ["M9", 265.280, 222.140],
  ["M9", 265.280, 226.140],
  ["M9", 265.280, 230.140],
  ["M9", 265.280, 234.140],
  ["M9", 265.280, 238.140],
  ["M9", 307.280, 72.140],
  ["M9", 307.280, 76.140],
  ["M9", 307.280, 80.140],
  ["M9", 307.280, 84.140],
  ["M9", 307.280, 88.140],
  ["M9", 313.280, 72.140],
  ["M9", 313.280, 76.140],
  ["M9", 313.280, 80.140],
  ["M9", 313.280, 84.140],
  ["M9", 313.280, 88.140],
  ["M9", 307.280, 172.140],
  ["M9", 307.280, 176.140],
  ["M9", 307.280, 180.140],
  ["M9", 307.280, 184.140],
  ["M9", 307.280, 188.140],
  ["M9", 313.280, 172.140],
  ["M9", 313.280, 176.140],
  ["M9", 313.280, 180.140],
  ["M9", 313.280, 184.140],
  ["M9", 313.280, 188.140],
  ["M9", 355.280, 22.140],
  ["M9", 355.280, 26.140],
  ["M9", 355.280, 30.140],
  ["M9", 355.280, 34.140],
  ["M9", 355.280, 38.140],
  ["M9", 361.280, 22.140],
  ["M9", 361.280, 26.140],
  ["M9", 361.280, 30.140],
  ["M9", 361.280, 34.140],
  ["M9", 361.280, 38.140],
  ["M9", 367.280, 22.140],
  ["M9", 367.280, 26.140],
  ["M9", 367.280, 30.140],
  ["M9", 367.280, 34.140],
  ["M9", 367.280, 38.140],
  ["M9", 355.280, 122.140],
  ["M9", 355.280, 126.140],
  ["M9", 355.280, 130.140],
  ["M9", 355.280, 134.140],
  ["M9", 355.280, 138.140],
  ["M9", 361.280, 122.140],
  ["M9", 361.280, 126.140],
  ["M9", 361.280, 130.140],
  ["M9", 361.280, 134.140],
  ["M9", 361.280, 138.140],
  ["M9", 367.280, 122.140],
  ["M9", 367.280, 126.140],
  ["M9", 367.280, 130.140],
  ["M9", 367.280, 134.140],
  ["M9", 367.280, 138.140],
  ["M9", 355.280, 222.140],
  ["M9", 355.280, 226.140],
  ["M9", 355.280, 230.140],
  ["M9", 355.280, 234.140],
  ["M9", 355.280, 238.140],
  ["M9", 361.280, 222.140],
  ["M9", 361.280, 226.140],
  ["M9", 361.280, 230.140],
  ["M9", 361.280, 234.140],
  ["M9", 361.280, 238.140],
  ["M9", 367.280, 222.140],
  ["M9", 367.280, 226.140],
  ["M9", 367.280, 230.140],
  ["M9", 367.280, 234.140],
  ["M9", 367.280, 238.140],
  ["M9", 403.280, 72.140],
  ["M9", 403.280, 76.140],
  ["M9", 403.280, 80.140],
  ["M9", 403.280, 84.140],
  ["M9", 403.280, 88.140],
  ["M9", 409.280, 72.140],
  ["M9", 409.280, 76.140],
  ["M9", 409.280, 80.140],
  ["M9", 409.280, 84.140],
  ["M9", 409.280, 88.140],
  ["M9", 415.280, 72.140],
  ["M9", 415.280, 76.140],
  ["M9", 415.280, 80.140],
  ["M9", 415.280, 84.140],
  ["M9", 415.280, 88.140],
  ["M9", 403.280, 172.140],
  ["M9", 403.280, 176.140],
  ["M9", 403.280, 180.140],
  ["M9", 403.280, 184.140],
  ["M9", 403.280, 188.140],
  ["M9", 409.280, 172.140],
  ["M9", 409.280, 176.140],
  ["M9", 409.280, 180.140],
  ["M9", 409.280, 184.140],
  ["M9", 409.280, 188.140],
  ["M9", 415.280, 172.140],
  ["M9", 415.280, 176.140],
  ["M9", 415.280, 180.140],
  ["M9", 415.280, 184.140],
  ["M9", 415.280, 188.140],
  ["M9", 457.280, 22.140],
  ["M9", 457.280, 26.140],
  ["M9", 457.280, 30.140],
  ["M9", 457.280, 34.140],
  ["M9", 457.280, 38.140],
  ["M9", 463.280, 22.140],
  ["M9", 463.280, 26.140],
  ["M9", 463.280, 30.140],
  ["M9", 463.280, 34.140],
  ["M9", 463.280, 38.140],
  ["M9", 457.280, 122.140],
  ["M9", 457.280, 126.140],
  ["M9", 457.280, 130.140],
  ["M9", 457.280, 134.140],
  ["M9", 457.280, 138.140],
  ["M9", 463.280, 122.140],
  ["M9", 463.280, 126.140],
  ["M9", 463.280, 130.140],
  ["M9", 463.280, 134.140],
  ["M9", 463.280, 138.140],
  ["M9", 457.280, 222.140],
  ["M9", 457.280, 226.140],
  ["M9", 457.280, 230.140],
  ["M9", 457.280, 234.140],
  ["M9", 457.280, 238.140],
  ["M9", 463.280, 222.140],
  ["M9", 463.280, 226.140],
  ["M9", 463.280, 230.140],
  ["M9", 463.280, 234.140],
  ["M9", 463.280, 238.140],
  ["M9", 505.280, 72.140],
  ["M9", 505.280, 76.140],
  ["M9", 505.280, 80.140],
  ["M9", 505.280, 84.140],
  ["M9", 505.280, 88.140],
  ["M9", 511.280, 72.140],
  ["M9", 511.280, 76.140],
  ["M9", 511.280, 80.140],
  ["M9", 511.280, 84.140],
  ["M9", 511.280, 88.140],
  ["M9", 505.280, 172.140],
  ["M9", 505.280, 176.140],
  ["M9", 505.280, 180.140],
  ["M9", 505.280, 184.140],
  ["M9", 505.280, 188.140],
  ["M9", 511.280, 172.140],
  ["M9", 511.280, 176.140],
  ["M9", 511.280, 180.140],
  ["M9", 511.280, 184.140],
  ["M9", 511.280, 188.140]
]
