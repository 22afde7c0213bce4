# Cashewen-DSR chip, flat, with its pad ring: the specification's limits at the 110 MHz grade
kind = "block"
kit = "ihp-sg13g2"
cells = 64000                      # ceiling: twice the planned 32,000

[limits]
ir_drop_pct = 1.6                  # 2% at 1.25 times the functional load

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true                     # filled die

# Clocks, each bound to the modes in which it runs
[[timing.clock]]
name = "pclk"
modes = ["func", "capture", "bist"]
period_ns = 9.0909
uncertainty_ns = [0.05, 0.2727]

[[timing.clock]]
name = "vout_clk"                  # forwarded pixel clock
modes = ["func", "capture", "bist"]
period_ns = 9.0909
uncertainty_ns = [0.05, 0.2727]

[[timing.clock]]
name = "sclk"
modes = ["func", "bist"]
period_ns = 100.0
uncertainty_ns = [0.05, 3.0]

[[timing.clock]]
name = "tclk*"                     # shift clock and its four staggered group clocks
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Port budgets, against the clock at its pad
[[timing.port]]
name = "vin_*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = "vout_*"
modes = ["func", "capture", "bist"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "spi_*"
modes = ["func", "bist"]
input_ns = [0.0, 40.0]
output_ns = [0.0, 40.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "*"                         # board load on every output
load_ff = 10000.0

# Throughput and latency, from the testbench's FIGURE lines
[[goal]]
figure = "bench_throughput_mpixel_s"       # bench runs at +period_ns=9.0909
min = 110.0

[[goal]]
figure = "bench_max_latency_clocks"
max = 28

[[goal]]
figure = "latency_spread_clocks"
value = "bench_max_latency_clocks - bench_min_latency_clocks"
max = 0

# Outline fixed at RTL freeze: die 5527.20 x 2218.86 um, core 4807.20 x 1493.10 um
[[goal]]
figure = "die_area_um2"
max = 12264100
