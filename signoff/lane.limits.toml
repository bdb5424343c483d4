# lane partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 64000                  # twice the planned 32,000 cells of one partition

[limits]
ir_drop_pct = 1.0              # the partition's share of the 3% static drop

[routing]
top_layer = "M6"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.678169           # 1474.56 MHz
uncertainty_ns = [0.008, 0.02034]

[[timing.clock]]
name = "lane_clk"
modes = ["func"]
period_ns = 2.034506           # core_clk divided by 3
uncertainty_ns = [0.008, 0.06103]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# outline at RTL freeze: 44 x 132 um, 68% utilization
[[goal]]
figure = "die_area_um2"
max = 5808
