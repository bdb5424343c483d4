Hold cell recovery
==================

Release 1.0 met the hold-cell budget of 7% with 6.64% at the top (14,119
cells, 1,088.8 um2) and 2.02% in the partition (954 cells, 76.3 um2). The
hold buffer headroom record found about 70% of the top's cells unneeded on
the routed wires and named their causes. This record follows runs 29 to 38,
which removed those causes in the flow, and gives the figures before and
after. Every run below was made at 4 threads in a build folder of its own,
from the release 1.0 flow with the changes named. Hold cells are counted by
``scripts/measure_hold.tcl`` (share of the level's standard-cell area) and
attributed to causes by ``scripts/hold_cells.tcl`` and
``scripts/hold_cells.py`` as in the hold buffer headroom record.

Setup loss of trial 27
----------------------

Trial 27 left out the hold repair of the tree stage and repaired hold on
global routes only, and its setup ended at -68.7 ps against -20.5 ps in run
26. Run 29 made both again from run 26's placement, with the same scripts
and reports added after each step of the repair on global routes.

.. list-table::
   :header-rows: 1

   * - setup slack, worst scene (ps)
     - run 26 again
     - trial 27 again
   * - on global routes, before repair
     - -85.4 (``u_write.write_data[629]``)
     - -146.2 (``u_write.write_data[688]``)
   * - after setup and hold repair, before legalization
     - +18.9 (``u_clock_root.lane_divided``)
     - +16.8 (``u_tree.sum[94]``)
   * - hold cells added on global routes
     - 212
     - 6,419
   * - after legalization and the incremental route
     - -20.5
     - -68.7

The repair itself lost nothing. Both builds met setup once setup and hold
repair had run, and ``next_size[3][4]`` kept +52.0 ps and +30.0 ps there.
The loss came afterwards, when the new cells were legalized into rows that
the setup repair had already packed and the incremental route rerouted the
nets of the cells that moved, with no setup repair left to follow. That
step cost 39 ps with the 212 cells of run 26 and 85 ps with the trial's
6,419, which moved met cells on the east strip and at the clock root. A fresh global route of the
trial's database read -40.7 ps at ``u_write.write_data[789]`` and -40.3 ps
from ``u_core_reset_sync.stage[1]`` to ``u_clock_root.lane_divided``, both
met before legalization. The start of the repair also varied widely between
runs with the same scripts, from -7.9 ps (run 31) to -146.2 ps, always at
the write data registers, whose east-strip nets are driven by single-stage
AO cells over 260 to 410 um. The route stage therefore repairs setup again
after the hold repair, and the hold repair on global routes leaves the small
misses to the routed layout.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 6 46 12 12 12 12

   * - run
     - change from the run before
     - top hold cells
     - top share
     - top setup after eco (ps)
     - partition hold cells
   * - 26
     - release 1.0
     - 14,119
     - 6.64%
     - +10.8
     - 954 (2.02%)
   * - 30
     - no hold repair at the tree stage, hold repair on global routes keeping ends in hand
     - 14,432 after routing
     - not measured
     - -16.0 after routing
     - 954
   * - 31
     - hold repair on global routes of the missed ends only, then setup repair again; partition repaired on global routes with delay cells at 5 ps
     - 7,167
     - 3.85%
     - +33.9
     - 599 (1.02%)
   * - 32
     - as 31 with hold, setup and hold repair in turn
     - 6,651 after routing
     - not measured
     - +11.5 after routing
     - 599
   * - 33
     - 31 with the alignment SRAMs clocked from three levels above their flops' leaf
     - 7,715
     - 4.09%
     - +13.3
     - 599
   * - 34
     - 31 with global routes repairing only misses beyond 10 ps, partition margin 2 ps, crossing constraint narrowed
     - 5,055
     - 2.61% (flow)
     - +16.0
     - 498 (0.85%)
   * - 35
     - 34 with misses beyond 20 ps
     - 5,405
     - 2.54% (flow)
     - +10.5
     - 498
   * - 36
     - 34 with the SRAM clocks of run 33
     - 4,639
     - 2.43%
     - +10.9
     - 498
   * - 37
     - 36 with the scan chains ordered by clock leaf at both levels
     - 4,266
     - 2.40%
     - +12.6
     - 292 (0.53%)
   * - 38
     - 37 with the routed layout's hold repaired to 5 ps
     - 4,980
     - 2.68%
     - +12.6
     - 292

Run 30 left every end in hand that the repair on global routes would pad,
and put back nearly as many cells as the tree stage had. Run 32 was no
better than run 31 and lost setup. Run 33 cut the alignment SRAMs' cells
from 618 to 46, but its total rose, mostly by 932 cells on the ``eth_tx``
outputs in shift that were all in hand, a class that moved between 110 and
1,524 cells from run to run (below). Run 35 repaired fewer ends on global
routes than run 34 and more on the routed layout, for the same total and 5.5
ps less setup. The top sign-off timing of run 34 (``signoff run --only
slack``) missed hold by 2.6 ps at FF at 22 endpoints, scan and memory inputs
that the flow had left at +1.1 ps: sign-off's extraction read those ends up
to 3.7 ps worse than the flow's. The routed layout is therefore repaired to
5 ps from run 38 on.

Run 38's layouts are those of release 1.1: the release run (run 39) rebuilt
them from a clean checkout of its commit, with the same results, and both
levels passed the whole sign-off (Release run).

Before and after
----------------

Hold cells by cause, as the hold buffer headroom record classes them, at
release 1.0 (run 26, the layout of run 28) and release 1.1 (run 39). A cell on
several paths counts once, for the path with the least hold slack through it.

.. list-table:: Top
   :header-rows: 1

   * - cause
     - release 1.0 cells
     - release 1.0 um2
     - release 1.1 cells
     - release 1.1 um2
   * - scan, neighbouring flops
     - 5,596
     - 366.6
     - 574
     - 38.2
   * - memory input, packet buffer write
     - 2,262
     - 182.6
     - 1,543
     - 123.9
   * - lane bus inputs, shift
     - 1,641
     - 162.4
     - 1,786
     - 171.9
   * - ``eth_tx`` outputs, shift
     - 1,524
     - 136.7
     - 0
     - 0.0
   * - memory input, alignment SRAM
     - 1,279
     - 107.1
     - 124
     - 9.4
   * - internal, clock skew
     - 939
     - 66.4
     - 629
     - 39.9
   * - ``eth_rx`` inputs, shift
     - 424
     - 36.6
     - 278
     - 22.9
   * - internal, short path
     - 387
     - 24.5
     - 0
     - 0.0
   * - other ports and the packet buffer's read port
     - 67
     - 5.9
     - 46
     - 4.3
   * - total
     - 14,119 (6.64%)
     - 1,088.8
     - 4,980 (2.68%)
     - 410.5

.. list-table:: Partition
   :header-rows: 1

   * - cause
     - release 1.0 cells
     - release 1.0 um2
     - release 1.1 cells
     - release 1.1 um2
   * - scan, neighbouring flops
     - 590
     - 43.4
     - 70
     - 4.1
   * - lane bus inputs, shift
     - 240
     - 23.2
     - 131
     - 9.9
   * - weight bus inputs
     - 54
     - 4.5
     - 35
     - 2.4
   * - lane-core crossing
     - 59
     - 4.3
     - 47
     - 2.7
   * - scan inputs and short internal paths
     - 11
     - 1.0
     - 9
     - 0.6
   * - total
     - 954 (2.02%)
     - 76.3
     - 292 (0.53%)
     - 19.8

On the routed wires of run 39, 1,208 of the top's 4,980 cells (82.9 um2) are
in hand at 0 ps, against 9,859 in release 1.0, and 211 of the partition's 292.
The lane bus inputs in shift are now the largest class at both levels.

Worst slack in ps at SS, TT and FF over both modes, flat for the top and on
the partition's own wires (``make measure-creekbed``, ``make measure-lane``),
release 1.0 and release 1.1:

.. list-table::
   :header-rows: 1

   * - level and class
     - check
     - release 1.0 (SS, TT, FF)
     - release 1.1 (SS, TT, FF)
   * - top, all paths
     - setup
     - +10.8 at SS
     - +12.6 at SS
   * - top, lane to core
     - hold
     - +93.8, +58.4, +37.0
     - +97.1, +60.1, +39.0
   * - top, core to lane
     - hold
     - not timed
     - +380.5, +365.0, +355.4
   * - top, macro inputs
     - hold
     - +53.2, +24.0, +5.4
     - +51.8, +22.5, +5.2
   * - top, scan
     - hold
     - +17.0, +8.5, +4.3
     - +8.6, +6.6, +5.1
   * - partition, all paths
     - setup
     - +29.5 at SS
     - +20.5 at SS
   * - partition, lane to core
     - hold
     - +30.6, +21.6, +14.5
     - +30.2, +19.6, +12.9
   * - partition, core to lane
     - hold
     - not in the table
     - +56.1, +34.9, +25.3
   * - partition, scan
     - hold
     - +26.0, +14.8, +8.2
     - +20.0, +11.4, +7.2

Sign-off read the top's setup at +13.9 ps against +14.0 ps, and the
partition's at +24.3 ps against +33.0 ps, whose loss is explained under
Changes.

Changes
-------

- **Hold repair on real wires.** The tree stage repairs setup only. On
  global routes, hold is repaired at the ends that miss by more than 10 ps,
  with the delay cells, and setup is repaired again before legalization.
  The routed layout's ends are repaired on extracted wires to 5 ps. This
  removed most of the cells that the tree stage had added against its
  estimated clock wires, including those on the ``eth_tx`` outputs in shift,
  whose count follows the shift pads sized on those estimates.
- **Alignment SRAM clocks.** Each SRAM's clock buffer is fed from three levels
  above its launching flops' leaf instead of two (``memory_clock_pins``).
  The SRAMs are now clocked a median 13.6 ps before their flops at FF, and
  their cells fell from 1,279 in release 1.0 to 46 in run 33 and 124 in run
  39. The packet
  buffer's write port stays at two levels, because its write data paths end
  the top's worst setup paths.
- **Scan chains by clock leaf.** ``flow/scan_reorder.tcl`` orders the
  interior of each chain's run on one tree by clock leaf once the tree is
  built, and keeps each chain's ends, length and lockup latches. The top's
  cells on scan paths between neighbouring flops fell from 1,529 in run 31 to
  574 in run 39, and the partition's from 590 in release 1.0 to 70
  (Scan chains ordered by clock leaf).
- **Partition margin.** The partition repairs hold on global routes to 2 ps,
  the largest loss of hold that flat timing finds inside the partition
  rounded up (Partition hold margin), with the delay cells freed as
  at the top. ``make hold-margin`` checks that margin on every build.
- **Crossings.** The stitches from the partitions' scan outputs into core and
  lane registers keep their hold check (Lane-core crossings in the flat top).

The partition's setup fell from +28.5 ps (run 36) to +20.5 ps (run 37) on
global routes. The worst path starts at ``u_weights.weight[63]``, whose flop
the setup repair left at ``SDFHx2`` (85.3 ps from clock to QN), where run 36
had sized it to ``SDFHx4`` (66.5 ps). The order by leaf changed that net's
scan load from ``g_multiplier[2].sample[14]/SI`` to
``u_weights.weight[59]/SI``, with the same pin count and 0.2 fF more, and
the same endpoint kept +44.9 ps in run 36, so the loss is the repair's
choice rather than the new load.

Not changed
-----------

The lane bus inputs (1,641 cells in release 1.0), the ``eth_rx`` inputs and
the partition's lane bus inputs are padded in shift for a hold check at D
pins that ``scan_en`` deselects (Shift-mode port paths). Exceptions
that remove exactly those checks pass the sign-off command's ``sdc`` and
``exceptions`` checks but fail ``constrained`` ("99 ports are timed against a
clock for setup, with hold cut"), since the command keeps a hold check on
every clocked port. The checks and their cells stay. The packet buffer's
write clock was not moved, and its write data registers were not placed
beside the macros.
