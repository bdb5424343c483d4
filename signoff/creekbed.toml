include = "signoff/creekbed.limits.toml"
design = "designs/creekbed.json"

# The top's timing audit at SS in the functional mode runs single-threaded for
# about an hour at 86,000 cells with every partition copy flat, against the
# default tool time-out of 60 minutes; twice the time-out keeps the audit whole.
patience = 2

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
reason = "release descriptors, each written on core_clk at least one cycle before the release pointer step that publishes it and unchanged until its message returns, read on eth_clk only behind the synchronized release pointer"

[[crossing]]
scheme = "qualified"
from = ["u_message_path.u_pool.link"]
reason = "packet buffer row links, each written on core_clk at least one cycle before its message finishes and unchanged until the message returns, read on eth_clk only for rows of messages released behind the synchronized release pointer"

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
# Each rail has a bump every 50 um in both directions, the two rails staggered by half a pitch
# (Specification, Routing and power). Every 16 um pad lies over two M9 straps of its own net, and
# each bump is fed at four points along each of them under the pad.
[power]
# begin bump sources: written by scripts/bump_sources.py from flow/creekbed/settings.tcl
sources.VDD = [
  ["M9", 13.5, 29], ["M9", 13.5, 33], ["M9", 13.5, 37], ["M9", 13.5, 41],
  ["M9", 23.5, 29], ["M9", 23.5, 33], ["M9", 23.5, 37], ["M9", 23.5, 41],
  ["M9", 63.5, 29], ["M9", 63.5, 33], ["M9", 63.5, 37], ["M9", 63.5, 41],
  ["M9", 73.5, 29], ["M9", 73.5, 33], ["M9", 73.5, 37], ["M9", 73.5, 41],
  ["M9", 113.5, 29], ["M9", 113.5, 33], ["M9", 113.5, 37], ["M9", 113.5, 41],
  ["M9", 123.5, 29], ["M9", 123.5, 33], ["M9", 123.5, 37], ["M9", 123.5, 41],
  ["M9", 163.5, 29], ["M9", 163.5, 33], ["M9", 163.5, 37], ["M9", 163.5, 41],
  ["M9", 173.5, 29], ["M9", 173.5, 33], ["M9", 173.5, 37], ["M9", 173.5, 41],
  ["M9", 213.5, 29], ["M9", 213.5, 33], ["M9", 213.5, 37], ["M9", 213.5, 41],
  ["M9", 223.5, 29], ["M9", 223.5, 33], ["M9", 223.5, 37], ["M9", 223.5, 41],
  ["M9", 263.5, 29], ["M9", 263.5, 33], ["M9", 263.5, 37], ["M9", 263.5, 41],
  ["M9", 273.5, 29], ["M9", 273.5, 33], ["M9", 273.5, 37], ["M9", 273.5, 41],
  ["M9", 313.5, 29], ["M9", 313.5, 33], ["M9", 313.5, 37], ["M9", 313.5, 41],
  ["M9", 323.5, 29], ["M9", 323.5, 33], ["M9", 323.5, 37], ["M9", 323.5, 41],
  ["M9", 363.5, 29], ["M9", 363.5, 33], ["M9", 363.5, 37], ["M9", 363.5, 41],
  ["M9", 373.5, 29], ["M9", 373.5, 33], ["M9", 373.5, 37], ["M9", 373.5, 41],
  ["M9", 413.5, 29], ["M9", 413.5, 33], ["M9", 413.5, 37], ["M9", 413.5, 41],
  ["M9", 423.5, 29], ["M9", 423.5, 33], ["M9", 423.5, 37], ["M9", 423.5, 41],
  ["M9", 463.5, 29], ["M9", 463.5, 33], ["M9", 463.5, 37], ["M9", 463.5, 41],
  ["M9", 473.5, 29], ["M9", 473.5, 33], ["M9", 473.5, 37], ["M9", 473.5, 41],
  ["M9", 13.5, 79], ["M9", 13.5, 83], ["M9", 13.5, 87], ["M9", 13.5, 91],
  ["M9", 23.5, 79], ["M9", 23.5, 83], ["M9", 23.5, 87], ["M9", 23.5, 91],
  ["M9", 63.5, 79], ["M9", 63.5, 83], ["M9", 63.5, 87], ["M9", 63.5, 91],
  ["M9", 73.5, 79], ["M9", 73.5, 83], ["M9", 73.5, 87], ["M9", 73.5, 91],
  ["M9", 113.5, 79], ["M9", 113.5, 83], ["M9", 113.5, 87], ["M9", 113.5, 91],
  ["M9", 123.5, 79], ["M9", 123.5, 83], ["M9", 123.5, 87], ["M9", 123.5, 91],
  ["M9", 163.5, 79], ["M9", 163.5, 83], ["M9", 163.5, 87], ["M9", 163.5, 91],
  ["M9", 173.5, 79], ["M9", 173.5, 83], ["M9", 173.5, 87], ["M9", 173.5, 91],
  ["M9", 213.5, 79], ["M9", 213.5, 83], ["M9", 213.5, 87], ["M9", 213.5, 91],
  ["M9", 223.5, 79], ["M9", 223.5, 83], ["M9", 223.5, 87], ["M9", 223.5, 91],
  ["M9", 263.5, 79], ["M9", 263.5, 83], ["M9", 263.5, 87], ["M9", 263.5, 91],
  ["M9", 273.5, 79], ["M9", 273.5, 83], ["M9", 273.5, 87], ["M9", 273.5, 91],
  ["M9", 313.5, 79], ["M9", 313.5, 83], ["M9", 313.5, 87], ["M9", 313.5, 91],
  ["M9", 323.5, 79], ["M9", 323.5, 83], ["M9", 323.5, 87], ["M9", 323.5, 91],
  ["M9", 363.5, 79], ["M9", 363.5, 83], ["M9", 363.5, 87], ["M9", 363.5, 91],
  ["M9", 373.5, 79], ["M9", 373.5, 83], ["M9", 373.5, 87], ["M9", 373.5, 91],
  ["M9", 413.5, 79], ["M9", 413.5, 83], ["M9", 413.5, 87], ["M9", 413.5, 91],
  ["M9", 423.5, 79], ["M9", 423.5, 83], ["M9", 423.5, 87], ["M9", 423.5, 91],
  ["M9", 463.5, 79], ["M9", 463.5, 83], ["M9", 463.5, 87], ["M9", 463.5, 91],
  ["M9", 473.5, 79], ["M9", 473.5, 83], ["M9", 473.5, 87], ["M9", 473.5, 91],
  ["M9", 13.5, 129], ["M9", 13.5, 133], ["M9", 13.5, 137], ["M9", 13.5, 141],
  ["M9", 23.5, 129], ["M9", 23.5, 133], ["M9", 23.5, 137], ["M9", 23.5, 141],
  ["M9", 63.5, 129], ["M9", 63.5, 133], ["M9", 63.5, 137], ["M9", 63.5, 141],
  ["M9", 73.5, 129], ["M9", 73.5, 133], ["M9", 73.5, 137], ["M9", 73.5, 141],
  ["M9", 113.5, 129], ["M9", 113.5, 133], ["M9", 113.5, 137], ["M9", 113.5, 141],
  ["M9", 123.5, 129], ["M9", 123.5, 133], ["M9", 123.5, 137], ["M9", 123.5, 141],
  ["M9", 163.5, 129], ["M9", 163.5, 133], ["M9", 163.5, 137], ["M9", 163.5, 141],
  ["M9", 173.5, 129], ["M9", 173.5, 133], ["M9", 173.5, 137], ["M9", 173.5, 141],
  ["M9", 213.5, 129], ["M9", 213.5, 133], ["M9", 213.5, 137], ["M9", 213.5, 141],
  ["M9", 223.5, 129], ["M9", 223.5, 133], ["M9", 223.5, 137], ["M9", 223.5, 141],
  ["M9", 263.5, 129], ["M9", 263.5, 133], ["M9", 263.5, 137], ["M9", 263.5, 141],
  ["M9", 273.5, 129], ["M9", 273.5, 133], ["M9", 273.5, 137], ["M9", 273.5, 141],
  ["M9", 313.5, 129], ["M9", 313.5, 133], ["M9", 313.5, 137], ["M9", 313.5, 141],
  ["M9", 323.5, 129], ["M9", 323.5, 133], ["M9", 323.5, 137], ["M9", 323.5, 141],
  ["M9", 363.5, 129], ["M9", 363.5, 133], ["M9", 363.5, 137], ["M9", 363.5, 141],
  ["M9", 373.5, 129], ["M9", 373.5, 133], ["M9", 373.5, 137], ["M9", 373.5, 141],
  ["M9", 413.5, 129], ["M9", 413.5, 133], ["M9", 413.5, 137], ["M9", 413.5, 141],
  ["M9", 423.5, 129], ["M9", 423.5, 133], ["M9", 423.5, 137], ["M9", 423.5, 141],
  ["M9", 463.5, 129], ["M9", 463.5, 133], ["M9", 463.5, 137], ["M9", 463.5, 141],
  ["M9", 473.5, 129], ["M9", 473.5, 133], ["M9", 473.5, 137], ["M9", 473.5, 141],
  ["M9", 13.5, 179], ["M9", 13.5, 183], ["M9", 13.5, 187], ["M9", 13.5, 191],
  ["M9", 23.5, 179], ["M9", 23.5, 183], ["M9", 23.5, 187], ["M9", 23.5, 191],
  ["M9", 63.5, 179], ["M9", 63.5, 183], ["M9", 63.5, 187], ["M9", 63.5, 191],
  ["M9", 73.5, 179], ["M9", 73.5, 183], ["M9", 73.5, 187], ["M9", 73.5, 191],
  ["M9", 113.5, 179], ["M9", 113.5, 183], ["M9", 113.5, 187], ["M9", 113.5, 191],
  ["M9", 123.5, 179], ["M9", 123.5, 183], ["M9", 123.5, 187], ["M9", 123.5, 191],
  ["M9", 163.5, 179], ["M9", 163.5, 183], ["M9", 163.5, 187], ["M9", 163.5, 191],
  ["M9", 173.5, 179], ["M9", 173.5, 183], ["M9", 173.5, 187], ["M9", 173.5, 191],
  ["M9", 213.5, 179], ["M9", 213.5, 183], ["M9", 213.5, 187], ["M9", 213.5, 191],
  ["M9", 223.5, 179], ["M9", 223.5, 183], ["M9", 223.5, 187], ["M9", 223.5, 191],
  ["M9", 263.5, 179], ["M9", 263.5, 183], ["M9", 263.5, 187], ["M9", 263.5, 191],
  ["M9", 273.5, 179], ["M9", 273.5, 183], ["M9", 273.5, 187], ["M9", 273.5, 191],
  ["M9", 313.5, 179], ["M9", 313.5, 183], ["M9", 313.5, 187], ["M9", 313.5, 191],
  ["M9", 323.5, 179], ["M9", 323.5, 183], ["M9", 323.5, 187], ["M9", 323.5, 191],
  ["M9", 363.5, 179], ["M9", 363.5, 183], ["M9", 363.5, 187], ["M9", 363.5, 191],
  ["M9", 373.5, 179], ["M9", 373.5, 183], ["M9", 373.5, 187], ["M9", 373.5, 191],
  ["M9", 413.5, 179], ["M9", 413.5, 183], ["M9", 413.5, 187], ["M9", 413.5, 191],
  ["M9", 423.5, 179], ["M9", 423.5, 183], ["M9", 423.5, 187], ["M9", 423.5, 191],
  ["M9", 463.5, 179], ["M9", 463.5, 183], ["M9", 463.5, 187], ["M9", 463.5, 191],
  ["M9", 473.5, 179], ["M9", 473.5, 183], ["M9", 473.5, 187], ["M9", 473.5, 191],
  ["M9", 13.5, 229], ["M9", 13.5, 233], ["M9", 13.5, 237], ["M9", 13.5, 241],
  ["M9", 23.5, 229], ["M9", 23.5, 233], ["M9", 23.5, 237], ["M9", 23.5, 241],
  ["M9", 63.5, 229], ["M9", 63.5, 233], ["M9", 63.5, 237], ["M9", 63.5, 241],
  ["M9", 73.5, 229], ["M9", 73.5, 233], ["M9", 73.5, 237], ["M9", 73.5, 241],
  ["M9", 113.5, 229], ["M9", 113.5, 233], ["M9", 113.5, 237], ["M9", 113.5, 241],
  ["M9", 123.5, 229], ["M9", 123.5, 233], ["M9", 123.5, 237], ["M9", 123.5, 241],
  ["M9", 163.5, 229], ["M9", 163.5, 233], ["M9", 163.5, 237], ["M9", 163.5, 241],
  ["M9", 173.5, 229], ["M9", 173.5, 233], ["M9", 173.5, 237], ["M9", 173.5, 241],
  ["M9", 213.5, 229], ["M9", 213.5, 233], ["M9", 213.5, 237], ["M9", 213.5, 241],
  ["M9", 223.5, 229], ["M9", 223.5, 233], ["M9", 223.5, 237], ["M9", 223.5, 241],
  ["M9", 263.5, 229], ["M9", 263.5, 233], ["M9", 263.5, 237], ["M9", 263.5, 241],
  ["M9", 273.5, 229], ["M9", 273.5, 233], ["M9", 273.5, 237], ["M9", 273.5, 241],
  ["M9", 313.5, 229], ["M9", 313.5, 233], ["M9", 313.5, 237], ["M9", 313.5, 241],
  ["M9", 323.5, 229], ["M9", 323.5, 233], ["M9", 323.5, 237], ["M9", 323.5, 241],
  ["M9", 363.5, 229], ["M9", 363.5, 233], ["M9", 363.5, 237], ["M9", 363.5, 241],
  ["M9", 373.5, 229], ["M9", 373.5, 233], ["M9", 373.5, 237], ["M9", 373.5, 241],
  ["M9", 413.5, 229], ["M9", 413.5, 233], ["M9", 413.5, 237], ["M9", 413.5, 241],
  ["M9", 423.5, 229], ["M9", 423.5, 233], ["M9", 423.5, 237], ["M9", 423.5, 241],
  ["M9", 463.5, 229], ["M9", 463.5, 233], ["M9", 463.5, 237], ["M9", 463.5, 241],
  ["M9", 473.5, 229], ["M9", 473.5, 233], ["M9", 473.5, 237], ["M9", 473.5, 241],
  ["M9", 13.5, 279], ["M9", 13.5, 283], ["M9", 13.5, 287], ["M9", 13.5, 291],
  ["M9", 23.5, 279], ["M9", 23.5, 283], ["M9", 23.5, 287], ["M9", 23.5, 291],
  ["M9", 63.5, 279], ["M9", 63.5, 283], ["M9", 63.5, 287], ["M9", 63.5, 291],
  ["M9", 73.5, 279], ["M9", 73.5, 283], ["M9", 73.5, 287], ["M9", 73.5, 291],
  ["M9", 113.5, 279], ["M9", 113.5, 283], ["M9", 113.5, 287], ["M9", 113.5, 291],
  ["M9", 123.5, 279], ["M9", 123.5, 283], ["M9", 123.5, 287], ["M9", 123.5, 291],
  ["M9", 163.5, 279], ["M9", 163.5, 283], ["M9", 163.5, 287], ["M9", 163.5, 291],
  ["M9", 173.5, 279], ["M9", 173.5, 283], ["M9", 173.5, 287], ["M9", 173.5, 291],
  ["M9", 213.5, 279], ["M9", 213.5, 283], ["M9", 213.5, 287], ["M9", 213.5, 291],
  ["M9", 223.5, 279], ["M9", 223.5, 283], ["M9", 223.5, 287], ["M9", 223.5, 291],
  ["M9", 263.5, 279], ["M9", 263.5, 283], ["M9", 263.5, 287], ["M9", 263.5, 291],
  ["M9", 273.5, 279], ["M9", 273.5, 283], ["M9", 273.5, 287], ["M9", 273.5, 291],
  ["M9", 313.5, 279], ["M9", 313.5, 283], ["M9", 313.5, 287], ["M9", 313.5, 291],
  ["M9", 323.5, 279], ["M9", 323.5, 283], ["M9", 323.5, 287], ["M9", 323.5, 291],
  ["M9", 363.5, 279], ["M9", 363.5, 283], ["M9", 363.5, 287], ["M9", 363.5, 291],
  ["M9", 373.5, 279], ["M9", 373.5, 283], ["M9", 373.5, 287], ["M9", 373.5, 291],
  ["M9", 413.5, 279], ["M9", 413.5, 283], ["M9", 413.5, 287], ["M9", 413.5, 291],
  ["M9", 423.5, 279], ["M9", 423.5, 283], ["M9", 423.5, 287], ["M9", 423.5, 291],
  ["M9", 463.5, 279], ["M9", 463.5, 283], ["M9", 463.5, 287], ["M9", 463.5, 291],
  ["M9", 473.5, 279], ["M9", 473.5, 283], ["M9", 473.5, 287], ["M9", 473.5, 291],
]
sources.VSS = [
  ["M9", 38.5, 4], ["M9", 38.5, 8], ["M9", 38.5, 12], ["M9", 38.5, 16],
  ["M9", 48.5, 4], ["M9", 48.5, 8], ["M9", 48.5, 12], ["M9", 48.5, 16],
  ["M9", 88.5, 4], ["M9", 88.5, 8], ["M9", 88.5, 12], ["M9", 88.5, 16],
  ["M9", 98.5, 4], ["M9", 98.5, 8], ["M9", 98.5, 12], ["M9", 98.5, 16],
  ["M9", 138.5, 4], ["M9", 138.5, 8], ["M9", 138.5, 12], ["M9", 138.5, 16],
  ["M9", 148.5, 4], ["M9", 148.5, 8], ["M9", 148.5, 12], ["M9", 148.5, 16],
  ["M9", 188.5, 4], ["M9", 188.5, 8], ["M9", 188.5, 12], ["M9", 188.5, 16],
  ["M9", 198.5, 4], ["M9", 198.5, 8], ["M9", 198.5, 12], ["M9", 198.5, 16],
  ["M9", 238.5, 4], ["M9", 238.5, 8], ["M9", 238.5, 12], ["M9", 238.5, 16],
  ["M9", 248.5, 4], ["M9", 248.5, 8], ["M9", 248.5, 12], ["M9", 248.5, 16],
  ["M9", 288.5, 4], ["M9", 288.5, 8], ["M9", 288.5, 12], ["M9", 288.5, 16],
  ["M9", 298.5, 4], ["M9", 298.5, 8], ["M9", 298.5, 12], ["M9", 298.5, 16],
  ["M9", 338.5, 4], ["M9", 338.5, 8], ["M9", 338.5, 12], ["M9", 338.5, 16],
  ["M9", 348.5, 4], ["M9", 348.5, 8], ["M9", 348.5, 12], ["M9", 348.5, 16],
  ["M9", 388.5, 4], ["M9", 388.5, 8], ["M9", 388.5, 12], ["M9", 388.5, 16],
  ["M9", 398.5, 4], ["M9", 398.5, 8], ["M9", 398.5, 12], ["M9", 398.5, 16],
  ["M9", 438.5, 4], ["M9", 438.5, 8], ["M9", 438.5, 12], ["M9", 438.5, 16],
  ["M9", 448.5, 4], ["M9", 448.5, 8], ["M9", 448.5, 12], ["M9", 448.5, 16],
  ["M9", 488.5, 4], ["M9", 488.5, 8], ["M9", 488.5, 12], ["M9", 488.5, 16],
  ["M9", 498.5, 4], ["M9", 498.5, 8], ["M9", 498.5, 12], ["M9", 498.5, 16],
  ["M9", 38.5, 54], ["M9", 38.5, 58], ["M9", 38.5, 62], ["M9", 38.5, 66],
  ["M9", 48.5, 54], ["M9", 48.5, 58], ["M9", 48.5, 62], ["M9", 48.5, 66],
  ["M9", 88.5, 54], ["M9", 88.5, 58], ["M9", 88.5, 62], ["M9", 88.5, 66],
  ["M9", 98.5, 54], ["M9", 98.5, 58], ["M9", 98.5, 62], ["M9", 98.5, 66],
  ["M9", 138.5, 54], ["M9", 138.5, 58], ["M9", 138.5, 62], ["M9", 138.5, 66],
  ["M9", 148.5, 54], ["M9", 148.5, 58], ["M9", 148.5, 62], ["M9", 148.5, 66],
  ["M9", 188.5, 54], ["M9", 188.5, 58], ["M9", 188.5, 62], ["M9", 188.5, 66],
  ["M9", 198.5, 54], ["M9", 198.5, 58], ["M9", 198.5, 62], ["M9", 198.5, 66],
  ["M9", 238.5, 54], ["M9", 238.5, 58], ["M9", 238.5, 62], ["M9", 238.5, 66],
  ["M9", 248.5, 54], ["M9", 248.5, 58], ["M9", 248.5, 62], ["M9", 248.5, 66],
  ["M9", 288.5, 54], ["M9", 288.5, 58], ["M9", 288.5, 62], ["M9", 288.5, 66],
  ["M9", 298.5, 54], ["M9", 298.5, 58], ["M9", 298.5, 62], ["M9", 298.5, 66],
  ["M9", 338.5, 54], ["M9", 338.5, 58], ["M9", 338.5, 62], ["M9", 338.5, 66],
  ["M9", 348.5, 54], ["M9", 348.5, 58], ["M9", 348.5, 62], ["M9", 348.5, 66],
  ["M9", 388.5, 54], ["M9", 388.5, 58], ["M9", 388.5, 62], ["M9", 388.5, 66],
  ["M9", 398.5, 54], ["M9", 398.5, 58], ["M9", 398.5, 62], ["M9", 398.5, 66],
  ["M9", 438.5, 54], ["M9", 438.5, 58], ["M9", 438.5, 62], ["M9", 438.5, 66],
  ["M9", 448.5, 54], ["M9", 448.5, 58], ["M9", 448.5, 62], ["M9", 448.5, 66],
  ["M9", 488.5, 54], ["M9", 488.5, 58], ["M9", 488.5, 62], ["M9", 488.5, 66],
  ["M9", 498.5, 54], ["M9", 498.5, 58], ["M9", 498.5, 62], ["M9", 498.5, 66],
  ["M9", 38.5, 104], ["M9", 38.5, 108], ["M9", 38.5, 112], ["M9", 38.5, 116],
  ["M9", 48.5, 104], ["M9", 48.5, 108], ["M9", 48.5, 112], ["M9", 48.5, 116],
  ["M9", 88.5, 104], ["M9", 88.5, 108], ["M9", 88.5, 112], ["M9", 88.5, 116],
  ["M9", 98.5, 104], ["M9", 98.5, 108], ["M9", 98.5, 112], ["M9", 98.5, 116],
  ["M9", 138.5, 104], ["M9", 138.5, 108], ["M9", 138.5, 112], ["M9", 138.5, 116],
  ["M9", 148.5, 104], ["M9", 148.5, 108], ["M9", 148.5, 112], ["M9", 148.5, 116],
  ["M9", 188.5, 104], ["M9", 188.5, 108], ["M9", 188.5, 112], ["M9", 188.5, 116],
  ["M9", 198.5, 104], ["M9", 198.5, 108], ["M9", 198.5, 112], ["M9", 198.5, 116],
  ["M9", 238.5, 104], ["M9", 238.5, 108], ["M9", 238.5, 112], ["M9", 238.5, 116],
  ["M9", 248.5, 104], ["M9", 248.5, 108], ["M9", 248.5, 112], ["M9", 248.5, 116],
  ["M9", 288.5, 104], ["M9", 288.5, 108], ["M9", 288.5, 112], ["M9", 288.5, 116],
  ["M9", 298.5, 104], ["M9", 298.5, 108], ["M9", 298.5, 112], ["M9", 298.5, 116],
  ["M9", 338.5, 104], ["M9", 338.5, 108], ["M9", 338.5, 112], ["M9", 338.5, 116],
  ["M9", 348.5, 104], ["M9", 348.5, 108], ["M9", 348.5, 112], ["M9", 348.5, 116],
  ["M9", 388.5, 104], ["M9", 388.5, 108], ["M9", 388.5, 112], ["M9", 388.5, 116],
  ["M9", 398.5, 104], ["M9", 398.5, 108], ["M9", 398.5, 112], ["M9", 398.5, 116],
  ["M9", 438.5, 104], ["M9", 438.5, 108], ["M9", 438.5, 112], ["M9", 438.5, 116],
  ["M9", 448.5, 104], ["M9", 448.5, 108], ["M9", 448.5, 112], ["M9", 448.5, 116],
  ["M9", 488.5, 104], ["M9", 488.5, 108], ["M9", 488.5, 112], ["M9", 488.5, 116],
  ["M9", 498.5, 104], ["M9", 498.5, 108], ["M9", 498.5, 112], ["M9", 498.5, 116],
  ["M9", 38.5, 154], ["M9", 38.5, 158], ["M9", 38.5, 162], ["M9", 38.5, 166],
  ["M9", 48.5, 154], ["M9", 48.5, 158], ["M9", 48.5, 162], ["M9", 48.5, 166],
  ["M9", 88.5, 154], ["M9", 88.5, 158], ["M9", 88.5, 162], ["M9", 88.5, 166],
  ["M9", 98.5, 154], ["M9", 98.5, 158], ["M9", 98.5, 162], ["M9", 98.5, 166],
  ["M9", 138.5, 154], ["M9", 138.5, 158], ["M9", 138.5, 162], ["M9", 138.5, 166],
  ["M9", 148.5, 154], ["M9", 148.5, 158], ["M9", 148.5, 162], ["M9", 148.5, 166],
  ["M9", 188.5, 154], ["M9", 188.5, 158], ["M9", 188.5, 162], ["M9", 188.5, 166],
  ["M9", 198.5, 154], ["M9", 198.5, 158], ["M9", 198.5, 162], ["M9", 198.5, 166],
  ["M9", 238.5, 154], ["M9", 238.5, 158], ["M9", 238.5, 162], ["M9", 238.5, 166],
  ["M9", 248.5, 154], ["M9", 248.5, 158], ["M9", 248.5, 162], ["M9", 248.5, 166],
  ["M9", 288.5, 154], ["M9", 288.5, 158], ["M9", 288.5, 162], ["M9", 288.5, 166],
  ["M9", 298.5, 154], ["M9", 298.5, 158], ["M9", 298.5, 162], ["M9", 298.5, 166],
  ["M9", 338.5, 154], ["M9", 338.5, 158], ["M9", 338.5, 162], ["M9", 338.5, 166],
  ["M9", 348.5, 154], ["M9", 348.5, 158], ["M9", 348.5, 162], ["M9", 348.5, 166],
  ["M9", 388.5, 154], ["M9", 388.5, 158], ["M9", 388.5, 162], ["M9", 388.5, 166],
  ["M9", 398.5, 154], ["M9", 398.5, 158], ["M9", 398.5, 162], ["M9", 398.5, 166],
  ["M9", 438.5, 154], ["M9", 438.5, 158], ["M9", 438.5, 162], ["M9", 438.5, 166],
  ["M9", 448.5, 154], ["M9", 448.5, 158], ["M9", 448.5, 162], ["M9", 448.5, 166],
  ["M9", 488.5, 154], ["M9", 488.5, 158], ["M9", 488.5, 162], ["M9", 488.5, 166],
  ["M9", 498.5, 154], ["M9", 498.5, 158], ["M9", 498.5, 162], ["M9", 498.5, 166],
  ["M9", 38.5, 204], ["M9", 38.5, 208], ["M9", 38.5, 212], ["M9", 38.5, 216],
  ["M9", 48.5, 204], ["M9", 48.5, 208], ["M9", 48.5, 212], ["M9", 48.5, 216],
  ["M9", 88.5, 204], ["M9", 88.5, 208], ["M9", 88.5, 212], ["M9", 88.5, 216],
  ["M9", 98.5, 204], ["M9", 98.5, 208], ["M9", 98.5, 212], ["M9", 98.5, 216],
  ["M9", 138.5, 204], ["M9", 138.5, 208], ["M9", 138.5, 212], ["M9", 138.5, 216],
  ["M9", 148.5, 204], ["M9", 148.5, 208], ["M9", 148.5, 212], ["M9", 148.5, 216],
  ["M9", 188.5, 204], ["M9", 188.5, 208], ["M9", 188.5, 212], ["M9", 188.5, 216],
  ["M9", 198.5, 204], ["M9", 198.5, 208], ["M9", 198.5, 212], ["M9", 198.5, 216],
  ["M9", 238.5, 204], ["M9", 238.5, 208], ["M9", 238.5, 212], ["M9", 238.5, 216],
  ["M9", 248.5, 204], ["M9", 248.5, 208], ["M9", 248.5, 212], ["M9", 248.5, 216],
  ["M9", 288.5, 204], ["M9", 288.5, 208], ["M9", 288.5, 212], ["M9", 288.5, 216],
  ["M9", 298.5, 204], ["M9", 298.5, 208], ["M9", 298.5, 212], ["M9", 298.5, 216],
  ["M9", 338.5, 204], ["M9", 338.5, 208], ["M9", 338.5, 212], ["M9", 338.5, 216],
  ["M9", 348.5, 204], ["M9", 348.5, 208], ["M9", 348.5, 212], ["M9", 348.5, 216],
  ["M9", 388.5, 204], ["M9", 388.5, 208], ["M9", 388.5, 212], ["M9", 388.5, 216],
  ["M9", 398.5, 204], ["M9", 398.5, 208], ["M9", 398.5, 212], ["M9", 398.5, 216],
  ["M9", 438.5, 204], ["M9", 438.5, 208], ["M9", 438.5, 212], ["M9", 438.5, 216],
  ["M9", 448.5, 204], ["M9", 448.5, 208], ["M9", 448.5, 212], ["M9", 448.5, 216],
  ["M9", 488.5, 204], ["M9", 488.5, 208], ["M9", 488.5, 212], ["M9", 488.5, 216],
  ["M9", 498.5, 204], ["M9", 498.5, 208], ["M9", 498.5, 212], ["M9", 498.5, 216],
  ["M9", 38.5, 254], ["M9", 38.5, 258], ["M9", 38.5, 262], ["M9", 38.5, 266],
  ["M9", 48.5, 254], ["M9", 48.5, 258], ["M9", 48.5, 262], ["M9", 48.5, 266],
  ["M9", 88.5, 254], ["M9", 88.5, 258], ["M9", 88.5, 262], ["M9", 88.5, 266],
  ["M9", 98.5, 254], ["M9", 98.5, 258], ["M9", 98.5, 262], ["M9", 98.5, 266],
  ["M9", 138.5, 254], ["M9", 138.5, 258], ["M9", 138.5, 262], ["M9", 138.5, 266],
  ["M9", 148.5, 254], ["M9", 148.5, 258], ["M9", 148.5, 262], ["M9", 148.5, 266],
  ["M9", 188.5, 254], ["M9", 188.5, 258], ["M9", 188.5, 262], ["M9", 188.5, 266],
  ["M9", 198.5, 254], ["M9", 198.5, 258], ["M9", 198.5, 262], ["M9", 198.5, 266],
  ["M9", 238.5, 254], ["M9", 238.5, 258], ["M9", 238.5, 262], ["M9", 238.5, 266],
  ["M9", 248.5, 254], ["M9", 248.5, 258], ["M9", 248.5, 262], ["M9", 248.5, 266],
  ["M9", 288.5, 254], ["M9", 288.5, 258], ["M9", 288.5, 262], ["M9", 288.5, 266],
  ["M9", 298.5, 254], ["M9", 298.5, 258], ["M9", 298.5, 262], ["M9", 298.5, 266],
  ["M9", 338.5, 254], ["M9", 338.5, 258], ["M9", 338.5, 262], ["M9", 338.5, 266],
  ["M9", 348.5, 254], ["M9", 348.5, 258], ["M9", 348.5, 262], ["M9", 348.5, 266],
  ["M9", 388.5, 254], ["M9", 388.5, 258], ["M9", 388.5, 262], ["M9", 388.5, 266],
  ["M9", 398.5, 254], ["M9", 398.5, 258], ["M9", 398.5, 262], ["M9", 398.5, 266],
  ["M9", 438.5, 254], ["M9", 438.5, 258], ["M9", 438.5, 262], ["M9", 438.5, 266],
  ["M9", 448.5, 254], ["M9", 448.5, 258], ["M9", 448.5, 262], ["M9", 448.5, 266],
  ["M9", 488.5, 254], ["M9", 488.5, 258], ["M9", 488.5, 262], ["M9", 488.5, 266],
  ["M9", 498.5, 254], ["M9", 498.5, 258], ["M9", 498.5, 262], ["M9", 498.5, 266],
  ["M9", 38.5, 304], ["M9", 38.5, 308], ["M9", 38.5, 312], ["M9", 38.5, 316],
  ["M9", 48.5, 304], ["M9", 48.5, 308], ["M9", 48.5, 312], ["M9", 48.5, 316],
  ["M9", 88.5, 304], ["M9", 88.5, 308], ["M9", 88.5, 312], ["M9", 88.5, 316],
  ["M9", 98.5, 304], ["M9", 98.5, 308], ["M9", 98.5, 312], ["M9", 98.5, 316],
  ["M9", 138.5, 304], ["M9", 138.5, 308], ["M9", 138.5, 312], ["M9", 138.5, 316],
  ["M9", 148.5, 304], ["M9", 148.5, 308], ["M9", 148.5, 312], ["M9", 148.5, 316],
  ["M9", 188.5, 304], ["M9", 188.5, 308], ["M9", 188.5, 312], ["M9", 188.5, 316],
  ["M9", 198.5, 304], ["M9", 198.5, 308], ["M9", 198.5, 312], ["M9", 198.5, 316],
  ["M9", 238.5, 304], ["M9", 238.5, 308], ["M9", 238.5, 312], ["M9", 238.5, 316],
  ["M9", 248.5, 304], ["M9", 248.5, 308], ["M9", 248.5, 312], ["M9", 248.5, 316],
  ["M9", 288.5, 304], ["M9", 288.5, 308], ["M9", 288.5, 312], ["M9", 288.5, 316],
  ["M9", 298.5, 304], ["M9", 298.5, 308], ["M9", 298.5, 312], ["M9", 298.5, 316],
  ["M9", 338.5, 304], ["M9", 338.5, 308], ["M9", 338.5, 312], ["M9", 338.5, 316],
  ["M9", 348.5, 304], ["M9", 348.5, 308], ["M9", 348.5, 312], ["M9", 348.5, 316],
  ["M9", 388.5, 304], ["M9", 388.5, 308], ["M9", 388.5, 312], ["M9", 388.5, 316],
  ["M9", 398.5, 304], ["M9", 398.5, 308], ["M9", 398.5, 312], ["M9", 398.5, 316],
  ["M9", 438.5, 304], ["M9", 438.5, 308], ["M9", 438.5, 312], ["M9", 438.5, 316],
  ["M9", 448.5, 304], ["M9", 448.5, 308], ["M9", 448.5, 312], ["M9", 448.5, 316],
  ["M9", 488.5, 304], ["M9", 488.5, 308], ["M9", 488.5, 312], ["M9", 488.5, 316],
  ["M9", 498.5, 304], ["M9", 498.5, 308], ["M9", 498.5, 312], ["M9", 498.5, 316],
]
# end bump sources

# runs beside the twelve that the design file allows
[[extra_bench]]
top = "creekbed_tb"
files = ["tb/creekbed_tb.sv"]
plusargs = ["+test=section_id +seed=13"]

[[extra_bench]]
top = "creekbed_tb"
files = ["tb/creekbed_tb.sv"]
plusargs = ["+test=control +seed=14"]

[[extra_bench]]
top = "creekbed_tb"
files = ["tb/creekbed_tb.sv"]
plusargs = ["+test=reset_edges +seed=15"]

[[extra_bench]]
top = "creekbed_tb"
files = ["tb/creekbed_tb.sv"]
plusargs = ["+test=header_state +seed=16"]

[[extra_bench]]
top = "creekbed_tb"
files = ["tb/creekbed_tb.sv"]
plusargs = ["+test=tx_overhead +seed=17"]

[[extra_bench]]
top = "creekbed_tb"
files = ["tb/creekbed_tb.sv"]
plusargs = ["+test=short_symbol +seed=18"]

[[extra_bench]]
top = "creekbed_tb"
files = ["tb/creekbed_tb.sv"]
plusargs = ["+test=early_close +seed=19"]

[[extra_bench]]
top = "creekbed_tb"
files = ["tb/creekbed_tb.sv"]
plusargs = ["+test=cut_symbol +seed=20"]

[[extra_bench]]
top = "creekbed_tb"
files = ["tb/creekbed_tb.sv"]
plusargs = ["+test=control_gap +seed=21"]

[[extra_bench]]
top = "creekbed_tb"
files = ["tb/creekbed_tb.sv"]
plusargs = ["+test=control_short +seed=22"]
