Lane clock tree and routing
===========================

The partition was taken from its stitched placement through the clock tree,
routing and the GDS stream (``make finish-lane``, then ``make signoff-lane``).
Both stages after placement time the func and shift modes at SS and FF in one
run, and repair setup and hold in all four. The whole flow from synthesis
to GDS takes about a minute on 8 threads, and the sign-off run about 16
minutes.

Lane tree padding
-----------------

The first tree put the lane tree's 71 registers 60 ps ahead of the core tree's
4,777, so every lane to core crossing (``capture_*`` to ``cross_*``) needed hold
buffers at FF. A loop after the tree now adds delay buffers at the lane root
until the mean arrivals at SS are within half a buffer. It takes one to three
``BUFx4`` cells, depending on the placement, and leaves the lane tree a few ps
behind the core tree, which is the safe side for this crossing. No path runs
from core_clk to lane_clk.

Shift mode without a reference pin
----------------------------------

In the same first run, the shift constraints were read before their mode had
any scene, so the port budgets found no register arrivals and fell back to
``-clock scan_clk`` with zero latency. The weight bus then showed a hold miss
at FF against the full core tree:

::

   wgt_data[6] (in)                              4.71
   ...
   u_weights.write_data[6]$_DFF_P_/CLK         105.43
   -32.13   slack (VIOLATED)   (after six hold buffers on the port)

The scenes of the shift mode are now defined before its constraints are read.

Both runs below are on the placement before the scan chains were stitched.

.. list-table::
   :header-rows: 1

   * - clock tree
     - lane tree at SS
     - hold buffers
     - hold buffer area
     - worst hold at FF (ps)
   * - as built
     - 60 ps ahead
     - 899
     - 80.3 um2 (2.1%)
     - -32.1
   * - padded, shift scenes first
     - 11 ps behind
     - 301
     - 24.2 um2 (0.6%)
     - 10.1

With the chains stitched, the shift paths between neighbouring flops add their
own hold demand. The final run has 954 hold buffers (76.3 um2, 2.0% of cell
area) against the budget of 7%, 711 of them from the tree stage and 243 from
repair on global routes.

Routed results
--------------

Global routing ends without overflow, and the router ends with no violation
after a few passes. Setup gains about 6 ps from the placement estimate to
extracted wires.

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ps)
     - setup at FF (ps)
     - hold at SS (ps)
     - hold at FF (ps)
     - shift hold at FF (ps)
   * - clock tree, estimated wires
     - 23.3
     - 179.9
     - 24.6
     - 10.0
     - 10.0
   * - routed, extracted
     - 29.5
     - 181.0
     - 26.0
     - 8.2
     - 8.2

TNS is 0 in every mode and corner. The clock tree builder reports 10.2 ps of
skew on the core tree (insertion 159 to 169 ps at SS) and 4.0 ps on the lane
tree before padding. With derates, the routed core tree spans 127 to 168 ps at
SS and the lane tree 131 to 172 ps, inside the partition's share of about
200 ps of the insertion limits.

Sign-off
--------

The first whole run failed structure, crossings, equiv and rtl on missing
configuration: the lockup latches at the chain ends, the reset synchronizers,
the related lane and core clocks, and the scan added in layout. With these
entries in ``signoff/lane.toml`` the four checks pass. The run with
``--record`` then failed on gatesim alone:

::

   FAIL  gatesim      0 of 2 items passed, 557 s
           fail synth/test=workload,seed=1: fails from seed3: %Error: config_fifo.sv:216:
           Assertion failed in creekbed_tb.dut.u_config_fifo.commit_gray_steps
   SIGNOFF FAIL lane (not signed off): 25 passed; failed: gatesim

The assertion belongs to the top's configuration FIFO, which the bench runs
around the partition as RTL. It fires at 4 ns from the third random start
state, on the synthesized netlist as on the routed one, while the first two
random states and the all-ones state pass. Both items stand in
``signoff/pending``, and the next whole run (``make signoff-lane``) ended
``SIGNOFF OPEN`` with record passing against the recorded figures.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func at SS
     - 33.0 ps
   * - hold slack, func and shift at FF
     - 8.1 ps
   * - mean clock arrival at SS, core_clk and lane_clk
     - 145.5 ps and 148.5 ps
   * - clock skew
     - 14.4 ps
   * - port register skew
     - 7.8 ps
   * - clock pin slew at TT
     - 30.4 ps
   * - static IR drop
     - 0.50%
   * - power at TT
     - 19.8 mW
   * - DRC, LVS and router violations
     - 0

Not checked here: flat timing with the top, and the partition's timing views
against the routed layout.
