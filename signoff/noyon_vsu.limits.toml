# Noyon-VSU top level: limits from the specification

kind  = "block"
kit   = "asap7"
cells = 30000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.937
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "hclk"
modes          = ["func"]
period_ns      = 2.5
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name      = ["issue_*", "credit_*"]
modes     = ["func"]
input_ns  = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name      = ["lane*"]
modes     = ["func"]
input_ns  = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name      = ["ahb_*"]
modes     = ["func"]
input_ns  = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[goal]]
figure = "bench_slide_first_h0"
max    = 10

[[goal]]
figure = "bench_slide_stream_h0"
max    = 8

[[goal]]
figure = "bench_slide_first_h1"
max    = 11

[[goal]]
figure = "bench_slide_stream_h1"
max    = 8

[[goal]]
figure = "bench_slide_first_h2"
max    = 12

[[goal]]
figure = "bench_slide_stream_h2"
max    = 8

[[goal]]
figure = "bench_slide_first_h3"
max    = 13

[[goal]]
figure = "bench_slide_stream_h3"
max    = 12

[[goal]]
figure = "bench_slide_first_h4"
max    = 14

[[goal]]
figure = "bench_slide_stream_h4"
max    = 16

[[goal]]
figure = "bench_slide_first_h5"
max    = 15

[[goal]]
figure = "bench_slide_stream_h5"
max    = 20

[[goal]]
figure = "bench_slide_first_h6"
max    = 16

[[goal]]
figure = "bench_slide_stream_h6"
max    = 24

[[goal]]
figure = "bench_slide_first_h7"
max    = 17

[[goal]]
figure = "bench_slide_stream_h7"
max    = 28

# Outline at RTL freeze: 278.262 x 333.99 um, two lane columns, spine column and channels, 1.2 tall by 1 wide
[[goal]]
figure = "die_area_um2"
max    = 92940.0
