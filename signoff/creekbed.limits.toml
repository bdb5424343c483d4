# creekbed top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 70000                  # twice the planned 35,000 cells of the top's own logic

[limits]
ir_drop_pct = 2.0              # the top's share of the 3% static drop

[routing]
top_layer = "M7"

[power.macro_mw]
fakeram_256x128 = 4.0
fakeregfile_128x64 = 2.0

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
name = "fe_lane_clk"
modes = ["func"]
period_ns = 2.034506           # lane_clk forwarded to the front end
uncertainty_ns = [0.008, 0.06103]

[[timing.clock]]
name = "eth_clk"
modes = ["func"]
period_ns = 3.103031            # 322.265625 MHz
uncertainty_ns = [0.008, 0.09309]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# lane buses, data valid 920 ps after lane_clk as forwarded on fe_lane_clk
[[timing.port]]
name = "lane*"
modes = ["func"]
input_ns = [0.0, 0.92]
against = "pin"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# ethernet transmit, tready with the same budget
[[timing.port]]
name = "eth_tx_*"
modes = ["func"]
input_ns = [0.0, 1.55]
output_ns = [0.0, 1.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# configuration receive
[[timing.port]]
name = "eth_rx_*"
modes = ["func"]
input_ns = [0.0, 1.24]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# slot timing on core_clk
[[timing.port]]
name = "slot_*"
modes = ["func"]
input_ns = [0.0, 0.27]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_cycles_per_subcarrier"
max = 3.0

[[goal]]
figure = "bench_rb_latency_cycles"
max = 18

# outline at RTL freeze: 512 x 320 um, 1.6:1
[[goal]]
figure = "die_area_um2"
max = 163840
