# ===========================================================================
# noyon_vsu.toml : sign-off configuration of the top level
# ===========================================================================
include  = ["signoff/noyon_vsu.limits.toml", "signoff/noyon_vsu.power.toml"]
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
names  = ["ahb_haddr[8]", "ahb_haddr[9]", "ahb_haddr[10]", "ahb_haddr[11]", "ahb_haddr[12]", "ahb_haddr[13]", "ahb_haddr[14]", "ahb_haddr[15]", "ahb_haddr[16]", "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]",
          "ahb_htrans[0]", "ahb_hburst", "ahb_hprot", "ahb_hmastlock"]
reason = "the register slave decodes the low address byte only, treats SEQ as NONSEQ and needs no burst, protection or lock information"

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_csr_ahb.u_core.acknowledge", "u_csr_ahb.u_fabric.u_request"]
modes  = ["func"]
reason = "request and acknowledge toggles of the register crossing, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_csr_ahb.u_fabric.held_data", "u_csr_ahb.u_fabric.held_index", "u_csr_ahb.u_fabric.held_write"]
modes  = ["func"]
reason = "held address, write flag and data change only while no request is open, and the core samples them when the synchronized request toggles"

[[crossing]]
scheme = "qualified"
from   = ["u_csr_ahb.u_core.read_data"]
modes  = ["func"]
reason = "read data is held in the core domain until the fabric side sees the synchronized acknowledge toggle"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "core reset, asserted asynchronously by its reset synchronizer and released on the second clk edge"

[[crossing]]
scheme = "reset"
from   = ["hresetn"]
modes  = ["func"]
reason = "fabric reset, asserted asynchronously by its reset synchronizer and released on the second hclk edge"

[[crossing]]
scheme = "reset"
from   = ["u_core_reset.spine_rst_n"]
to     = ["u_csr_ahb.u_fabric.u_core_reset_sync.u_stage1", "u_csr_ahb.u_fabric.u_core_reset_sync.u_stage2",
          "u_csr_ahb.u_fabric.u_core_catch"]
modes  = ["func"]
reason = "the core domain's reset asserts the AHB slave's reset synchronizer on hclk, whose output only clears the request register towards the core side, and u_core_catch, whose output enters the two-flop synchronizer u_core_caught_sync"

[[crossing]]
scheme = "other"
from   = ["u_core_reset.spine_rst_n"]
to     = ["u_csr_ahb.u_fabric.u_request"]
modes  = ["func"]
reason = "the core reset clears the request register towards the core side asynchronously, through the output of the AHB slave's reset synchronizer, so that the core side sees the request at 0 from E3; the register leaves reset on that synchronizer's release, an hclk edge, and the output reaches no other register (make top-reset-reads)"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_reset.spine_rst_n"]
to     = ["u_csr_ahb.u_fabric.u_core_level_sync.stage1"]
modes  = ["func"]
reason = "the core domain's reset enters the AHB slave as a level through the two-flop synchronizer u_core_level_sync"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0, "u_lane*/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after placement; the stitched chains drive the lanes' scan inputs, which reach only scan-input pins that functional mode does not read"
