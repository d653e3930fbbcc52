# Trailhead-FAU lane partition, 1.2 GHz grade, from the specification's targets
kind = "block"
kit = "asap7"

# twice the partition's estimate of 19,000 cells
cells = 38000

[limits]
derate_percent = 5
# 2.5% per rail in all, 1.0% of it in the partition and 1.5% at the top
ir_drop_pct = 1.0

[routing]
top_layer = "M6"

# clocks at the partition's ports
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
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# any other clock the constraints define
[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.030]

# outline at RTL freeze: the partition's cells at 58% utilization
[[goal]]
figure = "die_area_um2"
max = 2775

# every bench run at the grade's clk_core period, from the bench's FIGURE period_ps line
[[goal]]
figure = "bench_max_period_ps"
max = 833
