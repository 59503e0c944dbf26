# Noyon-VSU lane partition: limits from the specification

kind  = "block"
kit   = "asap7"
cells = 40000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 4.0

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.937
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

# Outline at RTL freeze: 123.12 x 61.56 um, twice as wide as tall at 52% starting utilization
[[goal]]
figure = "die_area_um2"
min    = 7500.0
max    = 7580.0
