kind = "block"
kit = "asap7"

# planned size: twice the six-stage estimate of 68,500 placed cells, as chaco_cgra_s6
cells = 137000

[limits]
ir_drop_pct = 2.0

[timing]
# crossings between pclk and clk, and the reset inputs: one clk period
max_delay_ns = 1.176

# compute clock, 850 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.176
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
macro_mw = { fakeram_256x128 = 3.5 }

# sustained 3x3 convolution with loads overlapped: 95% of one FMA per stage per cycle
[[goal]]
figure = "bench_conv_efficiency_pct"
min = 95.0

# the same workload as FMAs per cycle: 95% of six
[[goal]]
figure = "bench_conv_fma_per_cycle"
min = 5.70

# one AXI beat per cycle while the array is idle
[[goal]]
figure = "bench_axi_load_beat_pct"
min = 100.0

[[goal]]
figure = "bench_axi_drain_beat_pct"
min = 100.0

# the outline of chaco_cgra_s6, which this block replaces in place: die 202.878 x 203.040 um
[[goal]]
figure = "die_area_um2"
min = 41191.5
max = 41193.0

# power on the workload at 850 MHz, at most 58.0 mW against 64.74 mW of chaco_cgra_s6
[[goal]]
figure = "power_mw"
max = 58.0

# a drop-in replacement: no more static IR drop than chaco_cgra_s6 (1.00%)
[[goal]]
figure = "ir_drop_pct"
max = 1.00
