Lane-core crossings in the flat top
===================================

The flat measurement of the release 1.0 layouts (run 28, commit 6a5e701) gave no core_clk to
lane_clk paths at any corner, although the partition timed alone has them. The partition's
only core-to-lane paths are scan stitches into the lane-domain ``capture_data`` registers,
with +42.2 ps of hold at SS and +18.6 ps at FF at ``capture_data[45]`` (SI pin).

Cause
-----

The timer finds exactly 8 core-to-lane endpoints in the flat netlist, one per partition copy,
each the SI pin of ``u_laneN/capture_data[45]``. The chain that ends on the lockup latch
``u_laneN/scan_lockup_1_0`` (core_clk, falling edge) leaves the partition on a ``scan_out``
pin, and the top stitches it back into the same partition, where the next chain begins at
``capture_data[45]``. Every such path passes ``u_lane*/scan_out[*]``, so the functional
constraints of the top act on all of them:

.. code-block:: tcl

   set_max_delay 678 -ignore_clock_latency -through $partition_chain_outputs
   set_false_path -hold -through $partition_chain_outputs

The false path (then line 97 of ``constraints/creekbed_func.sdc``) removes the hold check of all 8
endpoints, and the max delay moves their setup check from the lane_clk group into the path
delay group. The flat script selected paths by clock group only, so neither check showed up as
a crossing. The timer's own reports agree: ``report_checks -path_delay min -from [get_clocks
core_clk] -to [get_clocks lane_clk] -unconstrained`` finds no timed path, and the setup check
reads::

   Startpoint: u_lane5/scan_lockup_1_0 (negative level-sensitive latch clocked by core_clk)
   Endpoint: u_lane5/capture_data[45]$_DFF_P_ (rising edge-triggered flip-flop clocked by lane_clk)
   Path Group: path delay
            403.37   slack (MET)

With a copy of the functional constraints that lacks only the false path, all 8 endpoints get
a hold check, and the worst reads +367.9 ps at SS, because the latch launches half a core period
early. In the functional mode scan_en keeps every SI pin deselected, so the hold check does not
guard a capture. It was removed only because some of the chains go on into the eth_clk tree,
which is asynchronous to the latches' clock. The false path is now limited to captures on
eth_clk (``-to [get_clocks eth_clk]``), so the stitches into core and lane registers keep their
hold check and the flat top times both directions of the lane-core crossings. The lane-to-core
direction (560 endpoints, 552 D and 8 SI pins) was timed all along, but only inside the
core_clk rows.

Fix
---

``scripts/measure_flat_timing.tcl`` now finds the crossing endpoints in the netlist: every data
pin of a register on one of lane_clk and core_clk that a register on the other starts a path
to. It times each direction from those registers only, for setup and hold, and prints how many
endpoints it found and how many of them have a check. A crossing that the constraints leave
unchecked reads "no check" with its count, and "no paths" is printed only when the mode has no
such endpoint. ``scripts/hold_table.py`` adds a crossing table to each level and rejects a
report that lacks a crossing row or whose counts contradict its slack.

Results
-------

Flat top, extracted parasitics, slack in ps, with endpoints checked of endpoints found.

.. list-table:: Crossings before and after
   :header-rows: 1

   * - crossing
     - check
     - before
     - SS func
     - TT func
     - FF func
   * - core to lane
     - setup
     - no paths
     - 403.4 (8 of 8)
     - 477.1 (8 of 8)
     - 521.4 (8 of 8)
   * - core to lane
     - hold
     - no paths
     - no check at 8
     - no check at 8
     - no check at 8
   * - lane to core
     - setup
     - not reported
     - 55.0 (560 of 560)
     - 134.3 (560 of 560)
     - 176.3 (560 of 560)
   * - lane to core
     - hold
     - 93.8, 58.4, 37.0 (hold report only)
     - 93.8 (560 of 560)
     - 58.4 (560 of 560)
     - 37.0 (560 of 560)

The core-to-lane setup figures are against the 678 ps bound of the max delay, not against a
lane_clk edge. In shift mode every register is on scan_clk, lane_clk and core_clk are not
defined, and all four rows read "no paths" with 0 endpoints at every corner. The clock rows are
unchanged. No limit was missed.

The figures above were read on the release 1.0 layouts before the constraint was narrowed.
With the narrowed false path, the core-to-lane hold rows read a slack at every corner. The
release 1.1 figures are in Hold by path class.

Open points
-----------

- The shift mode does not class the registers by clock tree, so the lane and core trees meeting
  under scan_clk are covered only by the scan_clk rows.
