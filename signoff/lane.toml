include = "signoff/lane.limits.toml"
design = "designs/lane.json"

[files]
synth = "build/lane/synth/lane.v"
def = "build/lane/4_place.def"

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

# scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after the first global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches at the end of each chain, since the top joins the chains in series"
