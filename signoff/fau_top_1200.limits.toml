# Trailhead-FAU top level, 1.2 GHz grade, from the specification's targets
kind = "block"
kit = "asap7"

# twice the top's own estimate of 19,000 cells
cells = 38000

[limits]
derate_percent = 5
# 2.5% per rail in all, 1.5% of it at the top and 1.0% in each partition
ir_drop_pct = 1.5

[routing]
top_layer = "M7"

[power]
# 2 mW at 1.0 GHz, scaled with the access rate
macro_mw.fakeregfile_128x64 = 2.4

# clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_half"
modes = ["func"]
period_ns = 1.666
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_qtr"
modes = ["func"]
period_ns = 3.332
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# any other clock the constraints define
[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.030]

# lanes from the demapper
[[timing.port]]
name = ["lane_*"]
modes = ["func"]
input_ns = [0.0, 0.45]

# fec decoder
[[timing.port]]
name = ["fec_*"]
modes = ["func"]
output_ns = [0.0, 0.5]

# ahb-lite fabric
[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.25]

# test controller, every port in shift mode
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# clock sources
[[timing.port]]
name = ["clk_core", "hclk", "scan_clk"]
driver = "BUFx4_ASAP7_75t_R"

# environment of every other port
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# sustained full-rate workload
[[goal]]
figure = "bench_symbols_per_cycle"
min = 64

# latest lane's latency from the lane pins to the fec pins
[[goal]]
figure = "bench_max_latency_cycles"
max = 11


# outline at RTL freeze: partitions at 58% utilization, stacked with their
# channels, and a 5:4 die (237.6 um by 297.0 um)
[[goal]]
figure = "die_area_um2"
max = 70568

# every bench run at the grade's clk_core period, from the bench's FIGURE period_ps line
[[goal]]
figure = "bench_max_period_ps"
max = 833
