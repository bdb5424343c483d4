Hold buffer headroom
====================

The top's hold buffers take 6.64% of its standard-cell area in run 26
(1,088.8 of 16,390.6 um2, 14,119 cells) against the budget of 7%, and the
partition's take 2.02% (76.3 of 3,777.4 um2, 954 cells). This record finds
which paths they serve, why those paths are short, and which causes could be
removed where they arise, at commit ``e220b21``.

Method
------

``scripts/hold_cells.tcl`` times a level with the routed layout's extracted
wires and writes, for every hold buffer (an instance named ``holdN`` by the
repair), the worst hold path through it, the buffer's own delay, the clock
arrivals at both ends of that path and the kinds of endpoint it reaches. It
was run at FF and SS in both modes. The top was read with the partition's
timing views, as the flow and sign-off read it, and once more flat with every
partition copy. Both readings agree within 40 cells in every class, and the
tables give the first. ``scripts/hold_cells.py`` then joins the four runs and
the stage databases. Each timing run had this environment, with the
script run by the place-and-route tool on 4 threads, and the join followed:

::

   HOLD_CELLS_OUT=hc_top_FF_func.txt MEASURE_DB=build/creekbed/7_finish.odb \
   MEASURE_SPEF=build/measure/creekbed.spef MEASURE_SDC=constraints/creekbed_func.sdc \
   MEASURE_CORNER=FF MEASURE_MODE=func
   python3 scripts/hold_cells.py --level creekbed --area 16390.6 --units 3 \
     --rows hc_top_{FF,SS}_{func,shift}.txt --stage cts=build/creekbed/5_cts.def \
     --stage route=build/creekbed/6_route.def --stage eco=build/creekbed/6_eco.def

A buffer on several paths is counted once, for the scene and path with the
least hold slack through it. That path's class and clocks give its cause:

- a memory pin at the end is a memory input, by macro and port;
- a chip port at either end is a port path, by port family and mode;
- an ``SI`` pin at the end, or the shift mode, is a scan path, split into
  paths that cross a partition's pins and paths between neighbouring flops;
- registers of the lane and core clocks at the two ends are a lane-core
  crossing;
- any other path is internal, and counts as clock skew where the capture
  clock arrives more than 15 ps after the launch clock, after the
  reconvergence credit.

The buffers whose worst path is the same share its slack. Their delays are
summed, and those not needed to bring that path to 0 ps (at the group's mean
delay, smallest first) are counted as in hand. This reads the routed layout.
Removing a buffer also changes its neighbours' loads, so the in-hand count is
an estimate of what the layout would still meet without them, not a proof.

Top level
---------

.. list-table::
   :header-rows: 1

   * - class and cause
     - cells
     - um2
     - share
     - in hand at 0 ps
     - median skew (ps)
     - scene
   * - scan, neighbouring flops
     - 5,596
     - 366.6
     - 2.24%
     - 4,517 (278.1 um2)
     - 11.0
     - FF func
   * - memory input, packet buffer write
     - 2,262
     - 182.6
     - 1.11%
     - 1,095 (77.1 um2)
     - -1.3
     - FF func
   * - lane bus inputs, shift
     - 1,641
     - 162.4
     - 0.99%
     - 548 (51.0 um2)
     - (port)
     - FF shift
   * - ``eth_tx`` outputs, shift
     - 1,524
     - 136.7
     - 0.83%
     - 1,524 (136.7 um2)
     - 15.2
     - FF shift
   * - memory input, alignment SRAM
     - 1,279
     - 107.1
     - 0.65%
     - 827 (64.7 um2)
     - 14.7
     - FF func
   * - internal, clock skew
     - 939
     - 66.4
     - 0.41%
     - 863 (60.4 um2)
     - 20.1
     - FF func
   * - ``eth_rx`` inputs, shift
     - 424
     - 36.6
     - 0.22%
     - 72 (5.4 um2)
     - (port)
     - FF shift
   * - internal, short path
     - 387
     - 24.5
     - 0.15%
     - 387 (24.5 um2)
     - 12.2
     - FF func
   * - other ports and the packet buffer's read port
     - 67
     - 5.9
     - 0.04%
     - 26 (2.1 um2)
     -
     -
   * - total
     - 14,119
     - 1,088.8
     - 6.64%
     - 9,859 (700.0 um2)
     -
     -

The tree stage inserted 13,883 of them, repair on global routes 212 and the
eco stage 24, of which 211, 190 and 23 serve the ``eth_rx`` inputs in shift.
They are 4,992 ``HB1xp67``, 2,236 ``HB2xp67``, 3,467 ``HB3xp67``, 2,637
``HB4xp67`` and 787 buffers. By unit, 4,872 cells (324.5 um2) serve the
compressor's own registers: 3,705 on its scan chains, 834 on skewed
internal paths and 333 on short ones, nearly all between the ``history``
registers, which pass data from one to the next with no logic between.

The classes that the hold plan foresaw come out as follows.

- The early memory clock is not early. The alignment SRAMs' clock pins arrive
  a median 14.7 ps after their launching flops' at FF, and the packet buffer's
  write clocks 1.3 ps before. The memory clock is taken two levels above the
  launching flops' leaf and reaches the pin through a buffer of its own, so
  the nominal gain is one level, and the routed pins still arrive after the
  flops. The 55 ps hold with the derate is then met by delay cells, three on
  the worst pin.
- No buffer serves a lane-core crossing at the top, since the crossing
  registers are inside the partitions, and none serves a scan chain where it
  leaves or enters a partition.
- The pads that balance the modes cost 1,641 cells on the lane bus inputs in
  shift. There the inputs are timed from the scan clock's reference register
  near the core tree's mean, and the lane trunk is padded 61.5 ps behind the
  core trunk at the partitions (``shift_lane_lag``), so each lane bus bit
  needs three or four cells to reach the capture registers after that lag.
- The repair margins are small at the top (2 ps at the tree, 0 ps on global
  routes, 1 ps at the eco stage), so they do not explain the 9,859 cells in
  hand.

The cells in hand come from the tree stage, which repairs hold on estimated
wires. The clearest case is the ``scan_clk`` feed from the northeast pin to
the root multiplexers. Its nets appear to be priced as M5 clock wire
(``set_wire_rc -clock``), while the tool prices the trunks by their routing
layers. At FF in shift, the same three stages and the core multiplexer take
224 ps estimated and 134 ps routed, most of the difference in the wires:

::

   tree stage   24.9   82.8 ^ scan_clk_stage33954/Y (BUFx6f_ASAP7_75t_L)
                28.5  223.9 ^ u_clock_root.u_core_mux._03_/Y (OA222x2_ASAP7_75t_SL)
   routed       20.0   50.3 ^ scan_clk_stage33954/Y (BUFx6f_ASAP7_75t_L)
                27.9  134.0 ^ u_clock_root.u_core_mux._03_/Y (OA222x2_ASAP7_75t_SL)

The eleven pads in front of the eth multiplexer were sized against the
estimate, and the ``eth_tx`` outputs in shift, whose budgets count from a
core register, now keep about 100 ps of hold with every one of their 1,524
cells in place.

Source changes, ranked
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - cause
     - change at the source
     - expected gain and setup cost
   * - tree-stage repair on estimated clock wires
     - price the ``scan_clk`` stages and the ``core_clk`` repeaters by their routing layers, as the trunks are, before the shift pads and the repair, or leave hold repair to the global-route stage
     - up to the 9,859 cells in hand (700 um2); setup cost unknown, see the trial below
   * - alignment SRAM clock
     - feed each SRAM's clock buffer from one level higher, three above the launching flops' leaf
     - most of 1,279 cells (107.1 um2); the SRAM inputs keep 239.7 ps of setup and the SRAM outputs 146.5 ps, and an earlier clock only helps the outputs
   * - compressor ``history`` registers
     - cluster each row of the history on one leaf in the tree builder, or order the compressor's chains by leaf after the tree
     - a large part of 4,872 cells (324.5 um2); these paths carry no logic and lose no setup
   * - packet buffer write clock
     - clock the write port one level earlier, after the write data registers are placed beside their macros
     - up to 2,262 cells (182.6 um2); the write data paths have 12.0 and 16.5 ps of setup today and would lose the gain, so the placement comes first
   * - lane bus inputs in shift
     - none in the tree: the 50 ps lag protects the crossings in shift, where the derates take about 45 ps. The shift input budget is a constraint matter.
     - none without a constraint change

Trial: no hold repair at the tree stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first change was tried in a build folder of its own, from the placed
top of run 26, with 4 threads. A copy of the tree stage left out its hold
repair, and a copy of the route stage ended after the repair on global
routes. The trial was not adopted and nothing of it is in the flow.

.. list-table::
   :header-rows: 1

   * - at the end of repair on global routes
     - run 26
     - trial
   * - hold buffers
     - 14,095
     - 6,835 (584.3 um2)
   * - hold slack, worst scene (ps)
     - 1.96
     - 0.03
   * - setup slack, worst scene (ps)
     - -20.54
     - -68.69

The repair on global routes found 3,471 endpoints short and inserted 6,040
delay cells, and the tree stage's setup repair had already put 416 on
violating hold ends in both builds. Hold buffers halve, but the setup repair
on global routes ended 48 ps worse, at
``u_message_path.u_segmenter.next_size[3][4]``, with 146.2 ps to repair
before it against 85.4 ps in run 26. Neither routing, the eco stage nor
sign-off was run, so the trial does not show whether the routed layout
closes setup, and the cause of the setup loss is unexplained.

Partition
---------

.. list-table::
   :header-rows: 1

   * - class and cause
     - cells
     - um2
     - share
     - in hand at 0 ps
     - in hand at 10 ps
     - median skew (ps)
   * - scan, neighbouring flops
     - 590
     - 43.4
     - 1.15%
     - 590
     - 106
     - 9.6
   * - lane bus inputs, shift
     - 240
     - 23.2
     - 0.62%
     - 114
     - 69
     - (port)
   * - weight bus inputs, shift
     - 54
     - 4.5
     - 0.12%
     - 28
     - 0
     - (port)
   * - lane-core crossing
     - 59
     - 4.3
     - 0.11%
     - 59
     - 54
     - 11.7
   * - scan inputs and short internal paths
     - 11
     - 1.0
     - 0.03%
     - 7
     - 5
     -
   * - total
     - 954
     - 76.3
     - 2.02%
     - 798 (60.7 um2)
     - 234 (17.9 um2)
     -

The tree stage inserted 711 and the repair on global routes 243, all of them
``BUFx2`` (723) and ``BUFx4`` (231), since the partition's flow does not free
the delay cells for hold repair as the top's does. The scan paths are
``u_weights`` (340 cells) and the multipliers' registers feeding their
neighbours' ``SI`` pins. 56 of the crossings' 59 cells were added on global
routes, and all 59 are in hand on the routed layout. The lane inputs in shift
are timed from the scan clock's reference register, and the pads at the lane
root put the capture registers after it, as at the top.

The partition repairs hold with a 10 ps margin, because flat timing with the
top reads its hold a few ps worse. That margin is the largest cause. 798
cells are in hand at 0 ps but only 234 at 10 ps, so about 560 cells (42.8
um2) buy the margin itself. In the flat run the partition's paths are not
among the top's five worst at FF (4.3 to 5.4 ps), which suggests a margin
of 5 ps would serve. The ranked changes are a margin of 5 ps (about half of
those 560 cells), the delay cells in hold repair, and scan chains ordered by
leaf after the tree. None of them touches setup, and the partition is far
inside its budget, so none is needed now.

Not checked: TT in the attribution (hold at TT lies between FF and SS), the
in-hand figures by removing the buffers and timing again, and any trial on
the partition.

Follow-up
---------

Release 1.1 removed these causes in the flow, except the shift-mode checks
on the lane bus and ``eth_rx`` inputs, which the sign-off command requires
(Shift-mode port paths), and the packet buffer's write clock. Hold cell
recovery gives the runs and the figures before and after.
