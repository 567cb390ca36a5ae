kind = "block"
kit = "asap7"

# planned size: twice the six-stage estimate of 68,500 placed cells
cells = 137000

[limits]
ir_drop_pct = 2.0

[timing]
# crossings between pclk and clk, and the reset inputs: one clk period
max_delay_ns = 1.000

# compute clock, 1.0 GHz speed grade of the six-stage block
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.000
uncertainty_ns = [0.010, 0.035]

# APB clock, 100 MHz, asynchronous to clk
[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# scan shift at 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[[timing.port]]
name = ["clk", "pclk"]
driver = "BUFx4_ASAP7_75t_L"

# the interconnect bridge abuts the block
[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["done", "irq"]
modes = ["func"]
output_ns = [0.0, 0.530]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# 3.5 mW per SRAM at 850 MHz, scaled with the clock to 1.0 GHz
macro_mw = { fakeram_256x128 = 4.12 }

# sustained 3x3 convolution with loads overlapped: 95% of one FMA per stage per cycle
[[goal]]
figure = "bench_conv_efficiency_pct"
min = 95.0

# the same workload as FMAs per cycle: 95% of six
[[goal]]
figure = "bench_conv_fma_per_cycle"
min = 5.70

# and as a rate at the grade's clock: 95% of 6.0 GFMA/s
[[goal]]
figure = "conv_gfma_per_s"
value = "bench_conv_fma_per_cycle / period_ns"
min = 5.70

# one AXI beat per cycle while the array is idle
[[goal]]
figure = "bench_axi_load_beat_pct"
min = 100.0

[[goal]]
figure = "bench_axi_drain_beat_pct"
min = 100.0

# outline fixed at the grade's RTL freeze from 46% starting utilization: die 204.012 x 203.580 um
[[goal]]
figure = "die_area_um2"
min = 41532.0
max = 41533.5
