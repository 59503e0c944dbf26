# ===========================================================================
# noyon_vsu_eco.toml : sign-off of the release 1.2 change
# ===========================================================================
include  = ["signoff/noyon_vsu.limits.toml", "signoff/noyon_vsu.power.toml"]
design   = "designs/noyon_vsu_eco.json"
patience = 4

[files]
synth = "build/eco/1_synth.v"
def   = "build/eco/top/6_final.def"
gds   = "build/eco/top/6_final.gds"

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
from   = ["u_csr_ahb.u_core.acknowledge", "u_csr_ahb.u_fabric.request"]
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
modes  = ["func"]
reason = "the core domain's reset enters the fabric side through a reset synchronizer on hclk, which clears the request toggle"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0, "u_lane*/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after placement; the stitched chains drive the lanes' scan inputs, which reach only scan-input pins that functional mode does not read"

# ---------------------------------------------------------------------------
# Change against release 1.1
# ---------------------------------------------------------------------------
# The start is release 1.1's routed top. The change adds cells and removes dead ones, but moves none, and
# keeps the ports, their pins and order, and the outline.
[frozen]
start = "build/top/6_final.def"
keep  = ["ports", "pins", "pin_order", "outline", "placement"]
# Written from the ECO stage's list of removed cells (reports/eco_cells.txt): the dead gates of the
# read multiplexer and the fabric decode, with the repair cells in front of their old pins.
except = ["rebuffer132", "rebuffer133", "rebuffer160", "rebuffer162", "rebuffer725", "rebuffer726", "_10458_", "_10459_",
          "_10462_", "_10463_", "_10465_", "_10468_", "_10469_", "_10470_", "_10471_", "_10472_",
          "_10473_", "_10477_", "_10478_", "_10479_", "_10480_", "_10481_", "_10482_", "_10483_",
          "_10484_", "_10485_", "_10486_", "_10487_", "_10488_", "_10489_", "_10491_", "_10492_",
          "_10493_", "_10504_", "_10505_", "_10506_", "_10507_", "_10508_", "_10509_", "_10510_",
          "_10511_", "_10512_", "_10513_", "_10514_", "_10518_", "_10519_", "_10520_", "_10521_",
          "_10522_", "_10523_", "_10524_", "_10525_", "_10526_", "_10527_", "_10528_", "_10529_",
          "_10530_", "_10531_", "_10532_", "_10533_", "_10534_", "_10535_", "_10536_", "_10537_",
          "_10538_", "_10539_", "_10540_", "_10541_", "_10542_", "_10543_", "_10544_", "_10545_",
          "_10571_", "_10572_", "_10573_", "_14893_", "_14895_", "_14896_", "_14897_", "_14898_",
          "_15055_", "_15056_", "_15083_", "_15086_"]
reason = "cells of the released top that the change leaves without a load; the ECO stage sweeps them"

# Goals from the change's synthesis, set before its first layout run. The patch holds 751 gates and 38
# registers; the repair of the new paths is allowed a fifth of that again. The released netlist loses
# 69 dead gates, and the layout about as many repair and hold cells in front of the 23 changed pins.
# The touched nets are the patch's own (about 790), the released nets that gain loads (298) or lose a
# driver or load (about 200), clock leaves and scan links (about 110) and the repair's (about 150);
# the router may rip up as many neighbours again.
[[goal]]
figure = "cells_added"
max    = 950

[[goal]]
figure = "cells_removed"
max    = 150

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 3000
