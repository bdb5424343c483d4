include = "signoff/creekbed.limits.toml"
design = "designs/creekbed.json"

[files]
synth = "build/creekbed/synth/creekbed.v"
def = "build/creekbed/4_place.def"

[[mode]]
name = "func"
sdc = ["constraints/creekbed_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/creekbed_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

# the hardened partition, with the views written from its placed database
[[macro]]
name = "lane"
lef = "build/lane/abstract/lane.lef"
lib = { slow = "build/lane/abstract/lane_ss.lib", typical = "build/lane/abstract/lane_tt.lib", fast = "build/lane/abstract/lane_ff.lib" }

# drivers and loads of the ports that the limits leave open: clocks, resets and test pins
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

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

# scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after the first global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock tree"
