Top level, first placement: the scan enable on core_clk
=======================================================

The first placement of the top (runs 6 and 7 of the table) ran the floorplan, power grid, scan swap and
placement stages on the synthesized netlist of 68,466 cells (18,973 flops)
with the partition's slow-corner view from its placed, unrouted layout. All
timing below is at SS with ideal clocks and placement parasitics, so the
figures are estimates.

With the functional constraints as committed, every clock failed by a wide
margin. Of the 15,391 failing core_clk endpoints, 15,172 start at the
``scan_en`` port, and so do all 2,457 eth_clk and all 8 lane_clk failures::

    Startpoint: scan_en (input port clocked by core_clk)
    Endpoint: u_config_fifo.entries[22][27]$_DFFE_PP_ (... clocked by eth_clk)
                        339.00   input external delay
     ... 16 rebuffer stages ...
                       -901.0   slack (VIOLATED)

After the scan swap the enable reaches the SE pin of every scan flop, about
19,000 of them, spread over the whole die. The constraints give it a 339 ps
input delay on core_clk, which leaves under 300 ps for a buffer tree across
500 um, and they time it into the eth_clk flops as a core_clk to eth_clk path
with no common period. Placement and repair then spent their effort on these
paths (24,834 repair buffers) and left 219 functional core_clk endpoints
failing.

The same netlist was placed again with a copy of the constraints that holds
``scan_en`` at 0 by case analysis in the functional mode, which is its value
there. Every clock then met, and the repair buffers fell to 20,658.

.. list-table::
   :header-rows: 1

   * - figure
     - constraints as committed
     - scan_en held at 0
   * - core_clk WNS, all paths (ps)
     - -298.6
     - 20.4
   * - core_clk WNS, paths not from scan_en (ps)
     - -157.6
     - 20.4
   * - core_clk TNS, paths not from scan_en (ps)
     - -6,476
     - 0
   * - lane_clk WNS (ps)
     - -270.1
     - 880.4
   * - eth_clk WNS (ps)
     - -901.0
     - 972.4
   * - worst hold slack, ideal clocks (ps)
     - 17.3
     - 17.6
   * - repair buffers
     - 24,834
     - 20,658
   * - utilization, cells, partitions and macros over the core
     - 55.2%
     - 55.8%
   * - die area over 100% of routing capacity at global route
     - 1.5%
     - 1.3%

The constraints are not changed by this run. The enable needs a budget that a
tree across the die can meet: case analysis at 0 in the functional mode, with
the enable timed against scan_clk in the shift mode, is one way.

With the enable held, the closest functional paths are adders of the combiner
tree (``u_beam_combine.u_tree.quad_sum`` and ``sum``, 18 and 19 bits) and the
``unread`` counters of the alignment buffers, all within 20 to 25 ps of the
period. The tree adders were mapped as ripple-carry chains of MAJx2 cells
(about 17 stages at 30 ps), which leaves no room for clock skew or routed
wires. Splitting each adder over two register stages, which the six cycles of
latency reserve allow, would take them off the critical list.

Not checked here: clock trees, hold with propagated clocks, routing and the
shift mode. The partition's timing view comes from a placed partition without
a clock tree.
