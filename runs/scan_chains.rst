Scan chains stitched by location
================================

Both levels were rebuilt from synthesis with the chains stitched after the
first global placement (``flow/scan_stitch.tcl``). The partition went on
through clock tree, routing and its timing views, and the top was placed
against those views.

Chains
------

The partition has four chains and the top eight. Top chain n runs from
``scan_in[n]`` through the four chains of ``u_laneN`` in series and then
through 2,420 or 2,421 of the top's own flops to ``scan_out[n]``, so every
partition chain and every top flop is on a chain, and the eight partitions
stay interchangeable.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - length
     - own flops
     - lockup latches
   * - lane
     - 4
     - 1,210, 1,210, 1,210, 1,209
     - 4,839
     - 5
   * - creekbed
     - 8
     - 7,260 (chain 7: 7,259)
     - 19,367
     - 1, plus the partitions' 5 each

Within a level the flops are ordered by clock tree, the smallest first, and
within a tree in bands of equal distance from the tree's root, the furthest
band first and each band swept by angle. A shift path then runs from a flop
that the tree reaches later to one it reaches earlier. The sequence is cut
into equal pieces, and each chain takes the piece that starts nearest its
entry. A lockup latch (``DLLx1_ASAP7_75t_L``, on the launching flop's clock
net) follows the last flop of a tree where the next flop is on another tree,
and every partition chain ends on one. At the top one chain changes tree
(eth_clk to core_clk, chain 5 in the final run). In the partition, chain 2
starts with the 68 lane_clk flops.

The 4 reset synchronizer flops of the partition and the top's 21 flops with
asynchronous reset (the two reset synchronizers, the five ``sync_2ff``
instances and the clock divider) have no scan twin and are on no chain, so no
chain ends on a synchronizer's first stage. The chain report lists them.

At the top each chain reaches ``scan_out`` through an AND with ``scan_en``, so
the port stays at 0 outside shift as in the RTL. The partition drives its
ports straight from the tail latches, so that its timing views carry the
falling-edge arcs to ``scan_out``. Without those arcs the top's first flop
after each partition was an unconstrained endpoint in both modes, which
sign-off fails. In the functional mode these paths carry nothing, since
``scan_en`` deselects every scan input. The partition's constraints make its
``scan_out`` ports false paths there. The top bounds the paths through the
partitions' ``scan_out`` pins, and from its own eth_clk to core_clk latch, to
the crossings' 678 ps with no hold check, because some of them cross between
clocks.

Shift simulation
----------------

``scripts/scan_shift.py`` shifts a random pattern through all chains at once
from an unknown start, with ``scan_mode`` and ``scan_en`` at 1 and every other
input at 0 (resets asserted), and compares ``scan_out`` with the pattern
delayed by each chain's length, inverted where the length is odd::

   chain 6: 7260 flops, the pattern arrives after exactly 7260 shifts (64 bits compared)
   chain 7: 7259 flops, the pattern arrives after exactly 7259 shifts, inverted (65 bits compared)
   scan_shift: PASS, 8 chains of creekbed

.. list-table::
   :header-rows: 1

   * - netlist
     - result
     - time
   * - partition, placed
     - pass, 4 chains
     - 0.8 s
   * - partition, routed
     - pass, 4 chains
     - 0.7 s
   * - top, placed, with the routed partition
     - pass, 8 chains
     - 6.1 s
   * - partition, SI of the last flop of chain 1 cut
     - fail: ``scan_out[1] is x at cycle 1210; the pattern never arrives``
     -
   * - top, SI of the last flop of chain 5 cut
     - fail: ``scan_out[5] is x at cycle 7260; the pattern never arrives``
     -
   * - top, chain 5 taken from the last flop's SI
     - fail: ``the pattern arrives after 7259 shifts inverted, not after 7260``
     -

Four-state reset simulation
---------------------------

``scripts/four_state.py`` starts the RTL from X, asserts both resets for
49,664 ps (16 eth_clk cycles) and drives all other inputs at random. Every
watched output stayed known from the release through 400 cycles of the
slowest clock at both levels. With the reset of the partition's valid and
marker track removed, ``beam_valid``, ``beam_first``, ``beam_last`` and
``beam_slot`` were unknown 1.5 ns after the release, and with that of
``eth_tx_tkeep`` removed at the top, ``eth_tx_tkeep`` was unknown.

Layout
------

The unstitched columns come from the same scan netlists placed without the
stitch, and the top's from the same partition views. The two top runs differ by
3,459 cells, mostly repair buffers. No run measured how much of that is
placement noise. The stitch itself added 298 cells to the partition (5
latches and the buffers on the chain nets).

.. list-table::
   :header-rows: 1

   * - figure after placement
     - lane, unstitched
     - lane, stitched
     - top, unstitched
     - top, stitched
   * - core_clk WNS (ps)
     - 29.5
     - 32.8
     - 23.5
     - 20.9
   * - lane_clk WNS (ps)
     - 850.2
     - 154.7
     - 829.1
     - 829.1
   * - eth_clk WNS (ps)
     -
     -
     - 984.9
     - 1009.2
   * - cells
     - 23,507
     - 23,805
     - 103,688
     - 100,229
   * - cell area (um2)
     - 3,693.0
     - 3,712.6
     - 90,128.2
     - 89,286.7

The partition's lane_clk slack now comes from ``scan_in[2]`` into the first
lane_clk flop of chain 2, which the functional constraints time against
core_clk with a 339 ps input delay. After its clock tree the partition's hold
repair added 55.2 um2 (1.45% of cell area), and the routed partition met
shift hold with 8.2 ps to spare at FF (``route_hold_shift_fast.rpt``).

Early sign-off
--------------

The partition passes ``--early`` (lock, placement, constrained, exceptions,
sdc). The top passes it with the stitched partition's views, and fails with
the views that its configuration names, which come from an unstitched
partition: their ``scan_out`` pins have no arcs, so the first top flop after
each partition is unconstrained and the bound through those pins matches no
path.

Not checked
-----------

The top was placed only, so hold on its shift paths with real clock trees is
unknown. The order by distance from the root stands in for the tree's
latencies, and no run compared it with an unordered chain. The shift
simulation runs without delays, so it proves connection and order, not
timing.
