include = "signoff/lane.limits.toml"
design = "designs/lane.json"

# lane_clk is core_clk divided by 3 at the top's root, so the 3:1 transfer is timed as a
# synchronous path both ways (the specification, Clocks and modes)
related_clocks = [["core_clk", "lane_clk"]]

# the Makefile passes its build folder
[vars]
build = "build"

[files]
synth = "$build/lane/synth/lane.v"
def = "$build/lane/7_finish.def"
gds = "$build/lane/7_finish.gds"

[[mode]]
name = "func"
sdc = ["constraints/lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lane_shift.sdc"]

# port budgets derived from the top's, as the partition's constraints explain
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "lane_data*"
modes = ["func"]
input_ns = [0.0, 0.97]

[[timing.port]]
name = "lane_valid"
modes = ["func"]
input_ns = [0.0, 0.97]

[[timing.port]]
name = "lane_first"
modes = ["func"]
input_ns = [0.0, 0.97]

[[timing.port]]
name = "lane_last"
modes = ["func"]
input_ns = [0.0, 0.97]

[[timing.port]]
name = "lane_slot"
modes = ["func"]
input_ns = [0.0, 0.97]

[[timing.port]]
name = "wgt_*"
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "beam_*"
modes = ["func"]
output_ns = [0.0, 0.2]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.339]
output_ns = [0.0, 0.339]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# the top's memories, which the partition's bench runs around it
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.stage"]
reason = "asserted asynchronously at the port and released through the core domain's synchronizer"

[[crossing]]
scheme = "reset"
from = ["lane_rst_n"]
to = ["u_lane_reset.stage"]
reason = "asserted asynchronously at the port and released through the lane domain's synchronizer"

# scan added in layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops and stitched into chains after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "each scan chain ends on a lockup latch, so the top can join the chains in series"
