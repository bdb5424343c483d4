Lane die height
===============

The partition was first placed on the planned 44 x 150 um die. Its netlist of
19,118 cells (4,843 flops, all but the four reset synchronizer flops swapped
for scan flops) filled only 57.8% of the core after placement, against the
68% that the floorplan asks for, so the die height was reduced with the width
held at 44 um for the top's row of partitions.

::

   run 1, 44 x 150:  cell area 3565.4 um2  core area 6172.9 um2  utilization 57.8%
   run 2, 44 x 128:  cell area 3457.2 um2  core area 5258.8 um2  utilization 65.7%
   run 3, 44 x 124:  cell area 3644.5 um2  core area 5089.5 um2  utilization 71.6%

At 124 um the first setup repair stopped 38.6 ps short on core_clk with 22
failing ends, all in the complex multipliers. The repair within timing-driven
placement added 8.8% of cell area there, against 2.9% at 128 um, so the
utilization overshot.

::

   Startpoint: g_multiplier[1].u_cmul.im_re[1][0]$_DFF_P_
   Endpoint: g_multiplier[1].u_cmul.im_re_sum[26]$_DFF_P_
                                   -38.60   slack (VIOLATED)

The path is the sum of four partial products in ``cmul``, built by synthesis
as a chain of eleven ``FAx1`` cells. Keeping that cell out of synthesis
(Lane adders) gave 23,742 placed cells and 3687 um2, so the die
settled at 44 x 132 um: 68.1% after placement with 10.1 ps of core_clk slack.

.. list-table::
   :header-rows: 1

   * - die (um)
     - netlist
     - utilization
     - core_clk WNS (ps)
   * - 44 x 150
     - with FAx1
     - 57.8%
     - 8.6
   * - 44 x 124
     - with FAx1
     - 71.6%
     - -38.6
   * - 44 x 132
     - without FAx1
     - 68.1%
     - 10.1

Clock tree, hold repair and routing have not been run, so the utilization
will rise by their buffers. The die was sized on the current RTL at 21,083
cells, not on the planned 32,000.
