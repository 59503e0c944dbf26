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
# Each port group's budgets as derived in the specification, section 11: the minimum that the lane
# tolerates and the maximum that it leaves outside.
[[timing.port]]
name      = ["ring_in_*"]
modes     = ["func"]
input_ns  = [0.015, 0.520]

[[timing.port]]
name      = ["ring_out_*"]
modes     = ["func"]
output_ns = [-0.020, 0.600]

[[timing.port]]
name      = ["ctl_*", "rst_n", "lane_id*", "scan_en"]
modes     = ["func"]
input_ns  = [0.0, 0.600]

[[timing.port]]
name      = ["sts_*"]
modes     = ["func"]
output_ns = [-0.020, 0.600]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.650]

[[timing.port]]
name      = ["opnd_credit", "rslt_*", "scan_in*"]
modes     = ["func"]
input_ns  = [-0.030, 0.600]

[[timing.port]]
name      = ["opnd_valid", "opnd_data*", "rslt_ready"]
modes     = ["func"]
output_ns = [0.0, 0.600]

[[timing.port]]
name      = ["ring_in_*"]
modes     = ["shift"]
input_ns  = [0.015, 6.0]

[[timing.port]]
name      = ["ring_out_*"]
modes     = ["shift"]
output_ns = [-0.020, 6.0]

[[timing.port]]
name      = ["ctl_*", "rst_n", "lane_id*", "scan_en"]
modes     = ["shift"]
input_ns  = [0.0, 6.0]

[[timing.port]]
name      = ["sts_*"]
modes     = ["shift"]
output_ns = [-0.020, 6.0]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["shift"]
output_ns = [0.0, 6.0]

[[timing.port]]
name      = ["opnd_credit", "rslt_*", "scan_in*"]
modes     = ["shift"]
input_ns  = [-0.030, 6.0]

[[timing.port]]
name      = ["opnd_valid", "opnd_data*", "rslt_ready"]
modes     = ["shift"]
output_ns = [0.0, 6.0]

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
