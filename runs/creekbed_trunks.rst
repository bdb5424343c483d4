Top clock trunks and hold repair
================================

Run 11 left the top's clock trees to the tree builder alone. Timed flat, the
partitions' registers came out late (core_clk up to 674.4 ps from the pin
against 646 ps, lane_clk 842.7 ps against 765 ps), lane_clk reached the
partitions 157 ps after core_clk, and in shift the partitions' lane-core
crossing registers missed hold by up to 132 ps (Top level, first flat measurement). The
hold cells took 9.4% of the top's cell area. Runs 12 to 19 rebuilt the trees
by script and changed the hold repair. All were made with ``make
finish-creekbed`` on 8 threads.

Causes
------

The flat reports showed three causes.

- The tree builder treated each partition's clock pin as one more sink and
  gave it a leaf of the top's tree, 7 buffer levels below the core mux, so the
  partitions' own trees (about 150 ps at SS) came on top of the top's whole
  insertion delay.
- The lane root mux and the divider had been placed where the placer put
  them, 160 um from the core root, and the lane tree was built separately.
- In shift, scan_clk reached the lane mux and the core mux through chains of
  different delay, so the two trunks met the partitions about 190 ps apart.

Changes
-------

- The divide-by-3 registers are clocked from the pin side of the core mux
  (RTL change in ``clock_root``), so lane_clk leaves the root about as early
  as core_clk.
- The root muxes and the divider are placed above the channel between the
  middle partitions, fed from the corner pin by four repeaters. The top's own
  tree is built from there and reaches the whole die in fewer levels.
- The partitions' clock pins and ``fe_lane_clk`` are taken off the tree
  builder's nets. Core and lane trunks run side by side down to the channel
  above the partitions and split there in a balanced binary tree of
  ``BUFx16f`` buffers, so every partition sees the same trunk delay.
- Pads keep the lane trunk from leading the core trunk, give the lane buses
  their hold on the forwarded clock, and in shift keep the lane trunk 50 ps
  behind the core trunk and bring the eth tree to the core registers.
- The kit's delay cells (``HB1xp67`` to ``HB4xp67``) are allowed in hold
  repair only.
- On global routes only the ends that miss hold are repaired. The repair had
  padded 9,715 ends that met hold narrowly, with 8,872 cells.
- A new stage fixes the last hold misses on the extracted routes of the
  routed layout and routes only the nets it touched.

::

   lane trunk +68.7 ps from the core trunk at the partitions, 0 pads
   top registers -16.0 ps from the partitions' registers, 0 pads on both trunks
   lane bus hold 29.5 ps with 7 pads on fe_lane_clk
   shift: lane trunk +63.8 ps from the core trunk, 3 pads
   ...
   85 delay cells added, 169 nets routed again
   router violations 0

Results
-------

Flat figures are from ``make measure-creekbed`` with parasitics estimated
from placement at both levels, at SS unless stated. Hold cells are counted on
the finished top. Run 11's figures are from Top level, first flat measurement.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - run 11
     - run 14
     - run 19
   * - core_clk insertion at registers
     - 646 ps
     - 674.4 ps
     - 617.6 ps
     - 598.4 ps
   * - lane_clk insertion at registers
     - 765 ps
     - 842.7 ps
     - 697.4 ps
     - 688.5 ps
   * - core_clk skew over the block, generators apart
     - 120 ps
     - 450.7 ps (generators included)
     - 30.6 ps
     - 51.8 ps
   * - skew inside a partition
     - 60 ps
     - 11.2 ps
     - 11.2 ps
     - 11.2 ps
   * - flat setup, func, SS
     - 0 ps
     - -46.2 ps
     - -42.8 ps
     - +12.6 ps
   * - flat hold, shift, FF
     - 0 ps
     - -71.6 ps
     - -29.9 ps
     - +5.7 ps
   * - flat hold, func, FF
     - 0 ps
     - +10.0 ps
     - +2.5 ps
     - +5.7 ps
   * - hold cells, share of the top's cell area
     - under 7%
     - 9.39%
     - 10.03%
     - 6.24%
   * - SLVT share of the top's cells
     - 25%
     - 3.8%
     - 4.3%
     - 2.9%

::

   core_clk   block        55145     460.8     598.4    51.8     120
   core_clk   generators       3     175.1     200.9     0.0       -
   core_clk   insertion 598.4 ps, limit 646 ps
   lane_clk   insertion 688.5 ps, limit 765 ps
   creekbed      13203       1018.3      16316.4   6.24%
   scan shift                    5.7 u_beam_combine.u_compressor.history[19][39]$_DFFE_PP_/SI

Run 12 was the first make-driven top: with the old tree the router left 99
violations after two calls. Run 13 had the first trunks; its hold cells took
13.3% of the area, because the route stage's repair padded narrowly met ends.
Run 14 added the delay cells (the tree stage's hold cells went from 9.9% to
6.7%) but still padded on global routes. Run 15 repaired only missed ends on
global routes and added the hold fix on the routed layout, which took hold
from -32.7 to +2.1 ps with 85 cells. Runs 16 to 19 are this flow on the RTL
with the review fixes. Run 17 missed flat setup by 42.8 ps from ``scan_in``
into the partitions' first chain flops, with 339 ps of input delay on a port
that the functional mode never uses. Its budget is now 200 ps. Run 18 missed
flat shift hold by 11 ps from the configuration FIFO's entries into the core
side's read registers, which now take the functional mode's crossing bound in
shift as well. Run 19 adds electrical repair to the routed-layout stage,
after a buffer that setup repair had put on ``scan_mode`` drove the core mux
at 324 ps of slew. At the end of routing and its fix, run 19 has setup
+12.0 ps and hold +1.3 ps over both modes at SS and FF, no router violation,
and 13,203 hold cells.

Not checked here
----------------

The figures above use estimated parasitics for the flat timing. The
sign-off command's own extraction and timing are in Top whole sign-off run
when that run has been made.
