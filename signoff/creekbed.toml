include = "signoff/creekbed.limits.toml"
design = "designs/creekbed.json"

# the Makefile passes its build folder
[vars]
build = "build"

[files]
synth = "$build/creekbed/synth/creekbed.v"
def = "$build/creekbed/7_finish.def"
gds = "$build/creekbed/7_finish.gds"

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

# the hardened partition, with the views written from its routed database
[[macro]]
name = "lane"
lef = "$build/lane/abstract/lane.lef"
lib = { slow = "$build/lane/abstract/lane_ss.lib", typical = "$build/lane/abstract/lane_tt.lib", fast = "$build/lane/abstract/lane_ff.lib" }
gds = "$build/lane/7_finish.gds"

# drivers and loads of the ports that the limits leave open: clocks, resets and test pins
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.2]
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

# clock-domain crossings between core_clk and eth_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_config_fifo.commit_gray", "u_config_fifo.read_gray", "u_config_fifo.read_phase",
  "u_config_fifo.write_phase", "u_message_path.u_eth_tx.eth_ack", "u_message_path.u_eth_tx.eth_alive",
  "u_message_path.u_eth_tx.return_pointer", "u_message_path.u_release.link_request",
  "u_message_path.u_release.release_pointer"]
reason = "Gray-coded pointers of the configuration FIFO and the release queue, and the Gray-coded reset handshake states, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_config_fifo.entries", "u_config_fifo.entry_last"]
reason = "FIFO words, written on eth_clk and read on core_clk only behind the synchronized committed pointer"

[[crossing]]
scheme = "qualified"
from = ["u_message_path.u_release.store"]
reason = "release descriptors, written on core_clk before the release pointer moves and read on eth_clk only behind the synchronized release pointer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage"]
reason = "asserted asynchronously at the port and released through the core domain's synchronizer"

[[crossing]]
scheme = "reset"
from = ["eth_rst_n"]
to = ["u_eth_reset_sync.stage"]
reason = "asserted asynchronously at the port and released through the eth domain's synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_lane*.core_rst_n", "u_lane*.lane_rst_n"]
reason = "each partition releases the raw core reset through synchronizers of its own in each of its domains; the partition's own sign-off run checks them as reset crossings"

# supply bumps
# Each rail has a bump every 50 um in both directions, VSS half a pitch south and a quarter
# pitch east of VDD. A 16 um pad lies over one M9 strap of its own net, and each bump is fed
# at four points along that strap under the pad.
[power]
sources.VDD = [
  ["M9", 19.66, 29.0], ["M9", 19.66, 33.0], ["M9", 19.66, 37.0], ["M9", 19.66, 41.0],
  ["M9", 69.66, 29.0], ["M9", 69.66, 33.0], ["M9", 69.66, 37.0], ["M9", 69.66, 41.0],
  ["M9", 119.66, 29.0], ["M9", 119.66, 33.0], ["M9", 119.66, 37.0], ["M9", 119.66, 41.0],
  ["M9", 169.66, 29.0], ["M9", 169.66, 33.0], ["M9", 169.66, 37.0], ["M9", 169.66, 41.0],
  ["M9", 219.66, 29.0], ["M9", 219.66, 33.0], ["M9", 219.66, 37.0], ["M9", 219.66, 41.0],
  ["M9", 269.66, 29.0], ["M9", 269.66, 33.0], ["M9", 269.66, 37.0], ["M9", 269.66, 41.0],
  ["M9", 319.66, 29.0], ["M9", 319.66, 33.0], ["M9", 319.66, 37.0], ["M9", 319.66, 41.0],
  ["M9", 369.66, 29.0], ["M9", 369.66, 33.0], ["M9", 369.66, 37.0], ["M9", 369.66, 41.0],
  ["M9", 419.66, 29.0], ["M9", 419.66, 33.0], ["M9", 419.66, 37.0], ["M9", 419.66, 41.0],
  ["M9", 469.66, 29.0], ["M9", 469.66, 33.0], ["M9", 469.66, 37.0], ["M9", 469.66, 41.0],
  ["M9", 19.66, 79.0], ["M9", 19.66, 83.0], ["M9", 19.66, 87.0], ["M9", 19.66, 91.0],
  ["M9", 69.66, 79.0], ["M9", 69.66, 83.0], ["M9", 69.66, 87.0], ["M9", 69.66, 91.0],
  ["M9", 119.66, 79.0], ["M9", 119.66, 83.0], ["M9", 119.66, 87.0], ["M9", 119.66, 91.0],
  ["M9", 169.66, 79.0], ["M9", 169.66, 83.0], ["M9", 169.66, 87.0], ["M9", 169.66, 91.0],
  ["M9", 219.66, 79.0], ["M9", 219.66, 83.0], ["M9", 219.66, 87.0], ["M9", 219.66, 91.0],
  ["M9", 269.66, 79.0], ["M9", 269.66, 83.0], ["M9", 269.66, 87.0], ["M9", 269.66, 91.0],
  ["M9", 319.66, 79.0], ["M9", 319.66, 83.0], ["M9", 319.66, 87.0], ["M9", 319.66, 91.0],
  ["M9", 369.66, 79.0], ["M9", 369.66, 83.0], ["M9", 369.66, 87.0], ["M9", 369.66, 91.0],
  ["M9", 419.66, 79.0], ["M9", 419.66, 83.0], ["M9", 419.66, 87.0], ["M9", 419.66, 91.0],
  ["M9", 469.66, 79.0], ["M9", 469.66, 83.0], ["M9", 469.66, 87.0], ["M9", 469.66, 91.0],
  ["M9", 19.66, 129.0], ["M9", 19.66, 133.0], ["M9", 19.66, 137.0], ["M9", 19.66, 141.0],
  ["M9", 69.66, 129.0], ["M9", 69.66, 133.0], ["M9", 69.66, 137.0], ["M9", 69.66, 141.0],
  ["M9", 119.66, 129.0], ["M9", 119.66, 133.0], ["M9", 119.66, 137.0], ["M9", 119.66, 141.0],
  ["M9", 169.66, 129.0], ["M9", 169.66, 133.0], ["M9", 169.66, 137.0], ["M9", 169.66, 141.0],
  ["M9", 219.66, 129.0], ["M9", 219.66, 133.0], ["M9", 219.66, 137.0], ["M9", 219.66, 141.0],
  ["M9", 269.66, 129.0], ["M9", 269.66, 133.0], ["M9", 269.66, 137.0], ["M9", 269.66, 141.0],
  ["M9", 319.66, 129.0], ["M9", 319.66, 133.0], ["M9", 319.66, 137.0], ["M9", 319.66, 141.0],
  ["M9", 369.66, 129.0], ["M9", 369.66, 133.0], ["M9", 369.66, 137.0], ["M9", 369.66, 141.0],
  ["M9", 419.66, 129.0], ["M9", 419.66, 133.0], ["M9", 419.66, 137.0], ["M9", 419.66, 141.0],
  ["M9", 469.66, 129.0], ["M9", 469.66, 133.0], ["M9", 469.66, 137.0], ["M9", 469.66, 141.0],
  ["M9", 19.66, 179.0], ["M9", 19.66, 183.0], ["M9", 19.66, 187.0], ["M9", 19.66, 191.0],
  ["M9", 69.66, 179.0], ["M9", 69.66, 183.0], ["M9", 69.66, 187.0], ["M9", 69.66, 191.0],
  ["M9", 119.66, 179.0], ["M9", 119.66, 183.0], ["M9", 119.66, 187.0], ["M9", 119.66, 191.0],
  ["M9", 169.66, 179.0], ["M9", 169.66, 183.0], ["M9", 169.66, 187.0], ["M9", 169.66, 191.0],
  ["M9", 219.66, 179.0], ["M9", 219.66, 183.0], ["M9", 219.66, 187.0], ["M9", 219.66, 191.0],
  ["M9", 269.66, 179.0], ["M9", 269.66, 183.0], ["M9", 269.66, 187.0], ["M9", 269.66, 191.0],
  ["M9", 319.66, 179.0], ["M9", 319.66, 183.0], ["M9", 319.66, 187.0], ["M9", 319.66, 191.0],
  ["M9", 369.66, 179.0], ["M9", 369.66, 183.0], ["M9", 369.66, 187.0], ["M9", 369.66, 191.0],
  ["M9", 419.66, 179.0], ["M9", 419.66, 183.0], ["M9", 419.66, 187.0], ["M9", 419.66, 191.0],
  ["M9", 469.66, 179.0], ["M9", 469.66, 183.0], ["M9", 469.66, 187.0], ["M9", 469.66, 191.0],
  ["M9", 19.66, 229.0], ["M9", 19.66, 233.0], ["M9", 19.66, 237.0], ["M9", 19.66, 241.0],
  ["M9", 69.66, 229.0], ["M9", 69.66, 233.0], ["M9", 69.66, 237.0], ["M9", 69.66, 241.0],
  ["M9", 119.66, 229.0], ["M9", 119.66, 233.0], ["M9", 119.66, 237.0], ["M9", 119.66, 241.0],
  ["M9", 169.66, 229.0], ["M9", 169.66, 233.0], ["M9", 169.66, 237.0], ["M9", 169.66, 241.0],
  ["M9", 219.66, 229.0], ["M9", 219.66, 233.0], ["M9", 219.66, 237.0], ["M9", 219.66, 241.0],
  ["M9", 269.66, 229.0], ["M9", 269.66, 233.0], ["M9", 269.66, 237.0], ["M9", 269.66, 241.0],
  ["M9", 319.66, 229.0], ["M9", 319.66, 233.0], ["M9", 319.66, 237.0], ["M9", 319.66, 241.0],
  ["M9", 369.66, 229.0], ["M9", 369.66, 233.0], ["M9", 369.66, 237.0], ["M9", 369.66, 241.0],
  ["M9", 419.66, 229.0], ["M9", 419.66, 233.0], ["M9", 419.66, 237.0], ["M9", 419.66, 241.0],
  ["M9", 469.66, 229.0], ["M9", 469.66, 233.0], ["M9", 469.66, 237.0], ["M9", 469.66, 241.0],
  ["M9", 19.66, 279.0], ["M9", 19.66, 283.0], ["M9", 19.66, 287.0], ["M9", 19.66, 291.0],
  ["M9", 69.66, 279.0], ["M9", 69.66, 283.0], ["M9", 69.66, 287.0], ["M9", 69.66, 291.0],
  ["M9", 119.66, 279.0], ["M9", 119.66, 283.0], ["M9", 119.66, 287.0], ["M9", 119.66, 291.0],
  ["M9", 169.66, 279.0], ["M9", 169.66, 283.0], ["M9", 169.66, 287.0], ["M9", 169.66, 291.0],
  ["M9", 219.66, 279.0], ["M9", 219.66, 283.0], ["M9", 219.66, 287.0], ["M9", 219.66, 291.0],
  ["M9", 269.66, 279.0], ["M9", 269.66, 283.0], ["M9", 269.66, 287.0], ["M9", 269.66, 291.0],
  ["M9", 319.66, 279.0], ["M9", 319.66, 283.0], ["M9", 319.66, 287.0], ["M9", 319.66, 291.0],
  ["M9", 369.66, 279.0], ["M9", 369.66, 283.0], ["M9", 369.66, 287.0], ["M9", 369.66, 291.0],
  ["M9", 419.66, 279.0], ["M9", 419.66, 283.0], ["M9", 419.66, 287.0], ["M9", 419.66, 291.0],
  ["M9", 469.66, 279.0], ["M9", 469.66, 283.0], ["M9", 469.66, 287.0], ["M9", 469.66, 291.0]
]
sources.VSS = [
  ["M9", 32.16, 4.0], ["M9", 32.16, 8.0], ["M9", 32.16, 12.0], ["M9", 32.16, 16.0],
  ["M9", 82.16, 4.0], ["M9", 82.16, 8.0], ["M9", 82.16, 12.0], ["M9", 82.16, 16.0],
  ["M9", 132.16, 4.0], ["M9", 132.16, 8.0], ["M9", 132.16, 12.0], ["M9", 132.16, 16.0],
  ["M9", 182.16, 4.0], ["M9", 182.16, 8.0], ["M9", 182.16, 12.0], ["M9", 182.16, 16.0],
  ["M9", 232.16, 4.0], ["M9", 232.16, 8.0], ["M9", 232.16, 12.0], ["M9", 232.16, 16.0],
  ["M9", 282.16, 4.0], ["M9", 282.16, 8.0], ["M9", 282.16, 12.0], ["M9", 282.16, 16.0],
  ["M9", 332.16, 4.0], ["M9", 332.16, 8.0], ["M9", 332.16, 12.0], ["M9", 332.16, 16.0],
  ["M9", 382.16, 4.0], ["M9", 382.16, 8.0], ["M9", 382.16, 12.0], ["M9", 382.16, 16.0],
  ["M9", 432.16, 4.0], ["M9", 432.16, 8.0], ["M9", 432.16, 12.0], ["M9", 432.16, 16.0],
  ["M9", 482.16, 4.0], ["M9", 482.16, 8.0], ["M9", 482.16, 12.0], ["M9", 482.16, 16.0],
  ["M9", 32.16, 54.0], ["M9", 32.16, 58.0], ["M9", 32.16, 62.0], ["M9", 32.16, 66.0],
  ["M9", 82.16, 54.0], ["M9", 82.16, 58.0], ["M9", 82.16, 62.0], ["M9", 82.16, 66.0],
  ["M9", 132.16, 54.0], ["M9", 132.16, 58.0], ["M9", 132.16, 62.0], ["M9", 132.16, 66.0],
  ["M9", 182.16, 54.0], ["M9", 182.16, 58.0], ["M9", 182.16, 62.0], ["M9", 182.16, 66.0],
  ["M9", 232.16, 54.0], ["M9", 232.16, 58.0], ["M9", 232.16, 62.0], ["M9", 232.16, 66.0],
  ["M9", 282.16, 54.0], ["M9", 282.16, 58.0], ["M9", 282.16, 62.0], ["M9", 282.16, 66.0],
  ["M9", 332.16, 54.0], ["M9", 332.16, 58.0], ["M9", 332.16, 62.0], ["M9", 332.16, 66.0],
  ["M9", 382.16, 54.0], ["M9", 382.16, 58.0], ["M9", 382.16, 62.0], ["M9", 382.16, 66.0],
  ["M9", 432.16, 54.0], ["M9", 432.16, 58.0], ["M9", 432.16, 62.0], ["M9", 432.16, 66.0],
  ["M9", 482.16, 54.0], ["M9", 482.16, 58.0], ["M9", 482.16, 62.0], ["M9", 482.16, 66.0],
  ["M9", 32.16, 104.0], ["M9", 32.16, 108.0], ["M9", 32.16, 112.0], ["M9", 32.16, 116.0],
  ["M9", 82.16, 104.0], ["M9", 82.16, 108.0], ["M9", 82.16, 112.0], ["M9", 82.16, 116.0],
  ["M9", 132.16, 104.0], ["M9", 132.16, 108.0], ["M9", 132.16, 112.0], ["M9", 132.16, 116.0],
  ["M9", 182.16, 104.0], ["M9", 182.16, 108.0], ["M9", 182.16, 112.0], ["M9", 182.16, 116.0],
  ["M9", 232.16, 104.0], ["M9", 232.16, 108.0], ["M9", 232.16, 112.0], ["M9", 232.16, 116.0],
  ["M9", 282.16, 104.0], ["M9", 282.16, 108.0], ["M9", 282.16, 112.0], ["M9", 282.16, 116.0],
  ["M9", 332.16, 104.0], ["M9", 332.16, 108.0], ["M9", 332.16, 112.0], ["M9", 332.16, 116.0],
  ["M9", 382.16, 104.0], ["M9", 382.16, 108.0], ["M9", 382.16, 112.0], ["M9", 382.16, 116.0],
  ["M9", 432.16, 104.0], ["M9", 432.16, 108.0], ["M9", 432.16, 112.0], ["M9", 432.16, 116.0],
  ["M9", 482.16, 104.0], ["M9", 482.16, 108.0], ["M9", 482.16, 112.0], ["M9", 482.16, 116.0],
  ["M9", 32.16, 154.0], ["M9", 32.16, 158.0], ["M9", 32.16, 162.0], ["M9", 32.16, 166.0],
  ["M9", 82.16, 154.0], ["M9", 82.16, 158.0], ["M9", 82.16, 162.0], ["M9", 82.16, 166.0],
  ["M9", 132.16, 154.0], ["M9", 132.16, 158.0], ["M9", 132.16, 162.0], ["M9", 132.16, 166.0],
  ["M9", 182.16, 154.0], ["M9", 182.16, 158.0], ["M9", 182.16, 162.0], ["M9", 182.16, 166.0],
  ["M9", 232.16, 154.0], ["M9", 232.16, 158.0], ["M9", 232.16, 162.0], ["M9", 232.16, 166.0],
  ["M9", 282.16, 154.0], ["M9", 282.16, 158.0], ["M9", 282.16, 162.0], ["M9", 282.16, 166.0],
  ["M9", 332.16, 154.0], ["M9", 332.16, 158.0], ["M9", 332.16, 162.0], ["M9", 332.16, 166.0],
  ["M9", 382.16, 154.0], ["M9", 382.16, 158.0], ["M9", 382.16, 162.0], ["M9", 382.16, 166.0],
  ["M9", 432.16, 154.0], ["M9", 432.16, 158.0], ["M9", 432.16, 162.0], ["M9", 432.16, 166.0],
  ["M9", 482.16, 154.0], ["M9", 482.16, 158.0], ["M9", 482.16, 162.0], ["M9", 482.16, 166.0],
  ["M9", 32.16, 204.0], ["M9", 32.16, 208.0], ["M9", 32.16, 212.0], ["M9", 32.16, 216.0],
  ["M9", 82.16, 204.0], ["M9", 82.16, 208.0], ["M9", 82.16, 212.0], ["M9", 82.16, 216.0],
  ["M9", 132.16, 204.0], ["M9", 132.16, 208.0], ["M9", 132.16, 212.0], ["M9", 132.16, 216.0],
  ["M9", 182.16, 204.0], ["M9", 182.16, 208.0], ["M9", 182.16, 212.0], ["M9", 182.16, 216.0],
  ["M9", 232.16, 204.0], ["M9", 232.16, 208.0], ["M9", 232.16, 212.0], ["M9", 232.16, 216.0],
  ["M9", 282.16, 204.0], ["M9", 282.16, 208.0], ["M9", 282.16, 212.0], ["M9", 282.16, 216.0],
  ["M9", 332.16, 204.0], ["M9", 332.16, 208.0], ["M9", 332.16, 212.0], ["M9", 332.16, 216.0],
  ["M9", 382.16, 204.0], ["M9", 382.16, 208.0], ["M9", 382.16, 212.0], ["M9", 382.16, 216.0],
  ["M9", 432.16, 204.0], ["M9", 432.16, 208.0], ["M9", 432.16, 212.0], ["M9", 432.16, 216.0],
  ["M9", 482.16, 204.0], ["M9", 482.16, 208.0], ["M9", 482.16, 212.0], ["M9", 482.16, 216.0],
  ["M9", 32.16, 254.0], ["M9", 32.16, 258.0], ["M9", 32.16, 262.0], ["M9", 32.16, 266.0],
  ["M9", 82.16, 254.0], ["M9", 82.16, 258.0], ["M9", 82.16, 262.0], ["M9", 82.16, 266.0],
  ["M9", 132.16, 254.0], ["M9", 132.16, 258.0], ["M9", 132.16, 262.0], ["M9", 132.16, 266.0],
  ["M9", 182.16, 254.0], ["M9", 182.16, 258.0], ["M9", 182.16, 262.0], ["M9", 182.16, 266.0],
  ["M9", 232.16, 254.0], ["M9", 232.16, 258.0], ["M9", 232.16, 262.0], ["M9", 232.16, 266.0],
  ["M9", 282.16, 254.0], ["M9", 282.16, 258.0], ["M9", 282.16, 262.0], ["M9", 282.16, 266.0],
  ["M9", 332.16, 254.0], ["M9", 332.16, 258.0], ["M9", 332.16, 262.0], ["M9", 332.16, 266.0],
  ["M9", 382.16, 254.0], ["M9", 382.16, 258.0], ["M9", 382.16, 262.0], ["M9", 382.16, 266.0],
  ["M9", 432.16, 254.0], ["M9", 432.16, 258.0], ["M9", 432.16, 262.0], ["M9", 432.16, 266.0],
  ["M9", 482.16, 254.0], ["M9", 482.16, 258.0], ["M9", 482.16, 262.0], ["M9", 482.16, 266.0]
]
