# ===========================================================================
# noyon_vsu.toml : sign-off configuration of the top level
# ===========================================================================
include  = "signoff/noyon_vsu.limits.toml"
design   = "designs/noyon_vsu.json"
patience = 4

[files]
synth = "build/top/1_synth.v"
def   = "build/top/6_final.def"
gds   = "build/top/6_final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/noyon_vsu.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/noyon_vsu.shift.sdc"]

# ---------------------------------------------------------------------------
# Scan ports in functional mode
# ---------------------------------------------------------------------------
# The specification budgets them only in shift mode; in functional mode they
# still reach flop pins, so they get a delay of their own.
[[timing.port]]
name      = ["scan_*"]
modes     = ["func"]
input_ns  = [0.0, 0.250]
output_ns = [0.0, 0.250]

# ---------------------------------------------------------------------------
# Macros and the hardened lane
# ---------------------------------------------------------------------------
[[macro]]
name  = "fakeregfile_128x64"
model = ["tests/models/fakeregfile_128x64.sv"]

[[macro]]
name = "vsu_lane"
lef  = "build/lane/abstract/vsu_lane.lef"
gds  = "build/lane/6_final.gds"
lib  = { slow = "build/lane/abstract/vsu_lane_ss.lib", fast = "build/lane/abstract/vsu_lane_ff.lib", typical = "build/lane/abstract/vsu_lane_tt.lib" }

# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["ahb_haddr[31:8]", "ahb_htrans[0]", "ahb_hburst", "ahb_hprot", "ahb_hmastlock"]
reason = "the register slave decodes the low address byte only, treats SEQ as NONSEQ and needs no burst, protection or lock information"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after placement"
