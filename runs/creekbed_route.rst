Top clock tree and routing
==========================

The top was taken from its stitched placement through the clock tree, routing
and the GDS stream, on the views and GDS of the routed partition. Both stages
after placement time the func and shift modes at SS and FF in one run of the tool, and
repair setup and hold in all four. On 8 threads the clock tree takes about
2 minutes, routing 1.5 and the finish with the GDS stream 1.5.

Clock trees
-----------

The first tree met neither mode. Four changes were needed, each found in the
hold reports before repair.

- The tree builder hung the divide-by-3 registers on a leaf of the core tree,
  so lane_clk started about 470 ps after core_clk. They are now moved to the
  core root after the tree.
- The memories' clock pins are taken off before the tree. Each is then driven
  by a buffer of its own beside the pin, fed from the net two levels above the
  nearest leaf of its launching flops. Hung straight on a tree net, the pin's
  wire took up to 197 ps and its edge 444 ps, so the macros were clocked late.
  The packet buffer's read clock stays with the tree builder, because ten
  address flops feed all sixteen macros.
- scan_clk had no buffer at all, and its wire to the eth mux took 154 ps at FF.
  Each root mux now gets a chain of three buffers from the port, and the shift
  mode's worst hold before repair went from -200 to -108 ps.
- In shift every flop runs on scan_clk, and the small eth tree came out 313 ps
  before the core tree. Fourteen delay buffers at the eth root bring it within
  13 ps at SS.

The shift constraints also gained two exceptions: the gating check that the
timer infers on the lane mux's consensus term, and the path to fe_lane_clk,
which carries scan_clk itself in that mode.

.. list-table::
   :header-rows: 1

   * - tree
     - hold ends before repair
     - hold buffers at the tree stage
     - hold buffer share
   * - as built, memories on a tree net
     - 5,285
     - 4,961, stopped at -4,771 ps
     - 2.9%
   * - divider on the root
     - 4,866
     - 20,983
     - 10.8%
   * - eth padded, memory buffers
     - 3,854
     - 18,832
     - 9.5%
   * - scan_clk buffered
     - 2,468
     - 10,197
     - 5.3%

The first run's repair stopped on the lane mux's gating check in shift
(-4,771 ps), so its count is not comparable.

With derates at SS, the routed core tree reaches the top's registers in 127
to 589 ps, the lowest being the divider on the root. The partitions' core_clk
pins are reached at a mean of 463 ps and their lane_clk pins at 620 ps, so
lane_clk arrives 157 ps after core_clk, the divider's clock-to-output and a
tree of nine sinks as long as the core trunk. The tree builder reports the
core registers 131 ps apart, derates included, and the eth registers 63 ps.

Routing
-------

Electrical repair on global routes buffered about 5,000 nets over and into
the blocks against crosstalk (6,225 buffers), and the router then left 1,586
violations over the packet buffer, 905 of them on M6. With that repair left
out, 849 were left. Less M5 and M6 capacity over each packet buffer macro in
global routing brought it to 136, and a second call of the router cleared
them:

::

   [WARNING DRT-9910] 136 violations are left after 3 rounds; this call does not close the route.
   router violations after the first call 136
   router violations 0

Global routing ends with 2,107 gcell edges over the reduced capacity and none
over the real one. The route_drv report shows 2 slew violations (353 against
320 ps), which the left-out repair would have taken.

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ps)
     - TNS at SS (ps)
     - setup at FF (ps)
     - hold at SS (ps)
     - hold at FF (ps)
     - shift hold at FF (ps)
   * - clock tree, estimated wires
     - -11.1
     - -17.8
     - 106.7
     - 23.6
     - 6.8
     - 11.7
   * - global route, before repair
     - -105.5
     -
     -
     -
     - -11.5
     -
   * - routed, extracted
     - 14.6
     - 0
     - 151.7
     - 30.5
     - 6.4
     - 6.4

Hold buffers
------------

The routed top has 17,883 hold buffers (1,538 um2), 9.2% of its own standard
cells against the limit of 7%. The tree stage added 10,197 and repair on
global routes 7,680. The largest classes before repair were the memory inputs
at FF (690 fakeram and 1,000 fakeregfile pins, up to 34 ps short) and the eth
transmit registers in shift.

Sign-off
--------

The first whole run (``signoff run signoff/creekbed.toml -j 4`` with the
build folder of this run) passed slack in all 42 items, with every mode and
corner on the routed layout, and passed drc, lvs, power, grid, placement,
macros, equiv, rtl and corners. It failed these, each now a row in
``signoff/pending``:

::

   FAIL  structure    5 of 7 items passed
           fail constant_output: 8 constant outputs not listed under [[allow]] ...: scan_out[0], ...
           fail listed: 1 [[allow]] names that match no finding: latch scan_lockup_*
   FAIL  crossings    1 of 2 items passed
           fail unlisted/func: 1304 crossings with no [[crossing]] entry
   FAIL  gatesim      0 of 20 items passed
           fail synth/test=workload,seed=1: fails from seed2: %Error: lane.sv:147: Assertion failed in creekbed_tb.dut.u_u_lane4
   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 2 pins over; worst rebuffer35083/A 0.3462 ns (at most 0.32), _068557_/Y 0.3293 ns (at most 0.32)

The first three are configuration and RTL matters that no layout change
touches. The slew misses come from leaving electrical repair out on global
routes.

When this record was written, 80 minutes into the run, routing, clocks, ir,
levels, goals, record and faults had not yet reported, so the verdict, the IR
drop with the bump sources and the clock figures are unchecked here.

The run then stopped during ir, after drc and power had passed (power 5 of 5
items), and wrote no verdict or report, so routing, clocks, ir, levels, goals,
record and faults remain unchecked. The gatesim misses came from the
partition's arrival assertion firing at time 0 from a random start state; the
assertion is now disabled during the raw reset as well (commit ``c737939``),
and the partition's whole run passes on that RTL, but the top's gate-level
runs have not been repeated.
