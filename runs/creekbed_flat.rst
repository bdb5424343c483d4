Top level, first flat measurement
=================================

The routed top of run 11 was measured flat by the project's own scripts,
``make measure-creekbed`` with the top's and the partition's routed databases
(``MEASURE_DB_creekbed`` and ``MEASURE_DB_lane`` pointing at their
``7_finish.odb``). Parasitics are estimated from placement for both levels and
read into every partition copy, so the figures are estimates, and the memories
are timed by their typical-only views. The run took about five minutes and
ended with failures.

.. list-table:: Flat figures (SS unless stated)
   :header-rows: 1

   * - figure
     - measured
     - limit
   * - core_clk insertion at the partitions' registers
     - 631 to 674 ps
     - 646 ps
   * - lane_clk insertion at the partitions' registers
     - 842.7 ps
     - 765 ps
   * - core_clk skew over the block
     - 450.7 ps (the divider flops on the root at 192 ps included)
     - 120 ps
   * - skew inside each partition
     - 11.2 ps core_clk, 10.3 ps lane_clk
     - 60 ps
   * - setup, func, core_clk
     - -46.2 ps, 16 endpoints, worst at ``u_lane5/cross_data[13]`` (SI pin)
     - 0 ps
   * - hold, func, FF
     - core_clk +10.0 ps, lane_clk +11.7 ps, eth_clk +14.9 ps
     - 0 ps
   * - hold, shift
     - -132.0 ps at SS and -71.6 ps at FF, 544 endpoints, worst at ``u_lane1/cross_last``
     - 0 ps
   * - hold buffers at the top
     - 9.39% of the top's cell area
     - under 7%
   * - SLVT share at the top
     - 3.8% of 109,266 cells
     - 25%

The sign-off command times the top with the partition's Liberty views and
found no negative slack (run 11), so the flat misses are what those views
leave out. The lane clock arrives at the partitions about 157 ps after the
core clock, as the clock tree record says. In the functional mode the
partition's own tree keeps its crossing registers in step, but in shift mode
every flop runs on scan_clk through both trunks, and the lane-core crossing
registers inside each partition see the difference as a hold miss. Both
trunks have to meet at the partitions' pins, and the core trunk has to lose
about 30 ps to meet its insertion limit. These are the next work at the top.
