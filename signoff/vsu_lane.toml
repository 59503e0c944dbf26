# ===========================================================================
# vsu_lane.toml : sign-off configuration of the lane partition
# ===========================================================================
include = "signoff/vsu_lane.limits.toml"
design  = "designs/vsu_lane.json"

[files]
synth = "build/lane/1_synth.v"
def   = "build/lane/6_final.def"
gds   = "build/lane/6_final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/vsu_lane.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vsu_lane.shift.sdc"]

# ---------------------------------------------------------------------------
# Partition budgets
# ---------------------------------------------------------------------------
[[timing.port]]
name      = ["ring_*", "ctl_*", "sts_*", "rst_n", "lane_id*", "scan_*"]
modes     = ["func"]
input_ns  = [0.0, 0.600]
output_ns = [0.0, 0.600]

[[timing.port]]
name      = ["opnd_*", "rslt_*"]
modes     = ["func"]
input_ns  = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]

# The lane's clock pin is driven by a leaf buffer of the top's clock tree.
[[timing.port]]
name    = ["clk"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 2.0

[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 2.0

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
[[macro]]
name  = "fakeregfile_128x64"
model = ["tests/models/fakeregfile_128x64.sv"]

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after placement"
