Lane worst paths
================

The routed partition of the signed-off build (run 26, commit ``e220b21``) was
timed on its own extracted wires (``lane_SS.spef``, ``lane_TT.spef`` and
``lane_FF.spef`` of the abstract stage) with propagated clocks and the
partition's func and shift constraints. ``scripts/report_paths.tcl`` wrote the
five worst setup paths at SS in func, the worst one in shift, and the five
worst hold paths at FF and TT in both modes, then read the routed layout for
the length and layers of each path's nets. The tables below are pasted from
its output. For each corner and mode:

::

   MEASURE_DB=build/lane/7_finish.odb MEASURE_SPEF=build/lane/abstract/lane_SS.spef \
   MEASURE_SDC=constraints/lane_func.sdc MEASURE_CORNER=SS MEASURE_MODE=func \
   PATHS_CHECKS=setup PATHS_COUNT=5 PATHS_RAW=lane_raw.txt

with the script run by the place-and-route tool as ``PNR_RUN`` in
``tools/tools.mk`` runs the flow's scripts, on 4 threads. It then ran once
more with ``PATHS_DB=build/lane/7_finish.odb`` for the table. Each run takes
a few seconds.

Reading the tables
------------------

Launch and capture are the clock arrivals at the two registers' clock pins,
late and early for setup, early and late for hold, with the 5% derates. Skew
is capture less launch with the reconvergence credit added back, so a
negative skew costs setup and a positive one costs hold. Depth counts the
cells of the data path and, after the slash, how many of them are buffers or
inverters. The wire share is the net delay and the repeater delay over the
data path delay from the launching clock pin. Length is the routed length of
the path's nets, and the layers listed carry at least a fifth of it.

A setup path is limited by the macro where a memory's clock to output is over
30% of the data path, by the clock where the skew takes more than 15% of it,
by the wire where the wire share reaches 35%, and by logic depth otherwise. A
hold path is limited by the macro at a memory pin, by the clock where the
skew exceeds 10 ps, and is a short path otherwise.

Setup at SS
-----------

.. list-table::
   :header-rows: 1

   * - mode
     - slack (ps)
     - start unit
     - end unit
     - class
     - launch / capture (ps)
     - skew (ps)
     - depth
     - wire share
     - length (um), layers
     - limit
   * - func
     - 29.5
     - ``g_multiplier[0].u_cmul``
     - ``g_multiplier[0].u_cmul``
     - internal
     - 163.2 / 133.5
     - -16.1
     - 20/1
     - 2%
     - 37, M2 M3
     - logic
   * - func
     - 29.8
     - ``lane``
     - ``g_beam[2].u_beam``
     - internal
     - 159.9 / 131.2
     - -21.5
     - 17/0
     - 1%
     - 39, M3 M2
     - logic
   * - func
     - 30.4
     - ``g_multiplier[1].u_cmul``
     - ``g_multiplier[1].u_cmul``
     - internal
     - 160.5 / 131.5
     - -21.8
     - 19/2
     - 7%
     - 36, M3 M2
     - logic
   * - func
     - 30.7
     - ``g_multiplier[2].u_cmul``
     - ``g_multiplier[2].u_cmul``
     - internal
     - 160.9 / 132.5
     - -21.2
     - 20/0
     - 1%
     - 39, M3
     - logic
   * - func
     - 30.8
     - ``u_weights``
     - ``g_multiplier[0].u_cmul``
     - internal
     - 165.1 / 134.8
     - -23.1
     - 18/1
     - 4%
     - 93, M5 M3 M4
     - logic
   * - shift
     - 1,511.8
     - ``lane`` (``scan_lockup_2_1``)
     - port ``scan_out[2]``
     - port
     - 153.6 / 133.3
     - -12.3
     - 2/2
     - 2%
     - 107, M5
     - logic

The five func paths are the complex multipliers' product sums and the beam
sum that takes the lane's ``term_im`` registers. Each has 17 to 20 cells and
about 585 ps from the launching clock pin, and the wires add only a few ps on
less than 100 um of M2 to M5. They are limited by logic depth. The clock costs
16 to 23 ps on each, because the capture flops sit on leaves that arrive
earlier than the launching flops' leaves once the derates are applied. The
shift path leaves a lockup latch, which opens half a period late, so its
slack has no bearing on the layout.

Hold at FF and TT
-----------------

.. list-table::
   :header-rows: 1

   * - corner
     - slack (ps)
     - start unit
     - end unit
     - class
     - launch / capture (ps)
     - skew (ps)
     - depth
     - limit
   * - FF
     - 8.2
     - ``u_weights`` (``pending[686]``)
     - ``u_weights`` (``active[686]/SI``)
     - scan
     - 78.4 / 93.6
     - 8.1
     - 0/0
     - short
   * - FF
     - 8.4
     - ``u_weights``
     - ``u_weights``
     - scan
     - 81.0 / 100.1
     - 8.4
     - 0/0
     - short
   * - FF
     - 8.4
     - ``lane`` (``track[26]``)
     - ``u_weights``
     - scan
     - 78.4 / 94.9
     - 9.4
     - 0/0
     - short
   * - FF
     - 8.6
     - ``u_weights``
     - ``u_weights``
     - scan
     - 78.4 / 95.0
     - 9.5
     - 0/0
     - short
   * - FF
     - 8.7
     - ``u_weights``
     - ``u_weights``
     - scan
     - 77.9 / 95.4
     - 7.5
     - 0/0
     - short
   * - TT
     - 14.8
     - ``u_weights``
     - ``u_weights``
     - scan
     - 98.2 / 115.7
     - 9.4
     - 0/0
     - short
   * - TT
     - 15.0
     - ``u_weights``
     - ``u_weights``
     - scan
     - 97.2 / 116.5
     - 10.1
     - 0/0
     - clock
   * - TT
     - 15.9
     - ``u_weights``
     - ``u_weights``
     - scan
     - 97.2 / 118.6
     - 12.2
     - 0/0
     - clock
   * - TT
     - 15.9
     - ``u_weights``
     - ``u_weights``
     - scan
     - 98.2 / 119.3
     - 7.6
     - 0/0
     - short
   * - TT
     - 15.9
     - ``lane`` (``track[26]``)
     - ``u_weights``
     - scan
     - 97.2 / 117.8
     - 11.4
     - 0/0
     - clock

The func and shift modes give the same ten paths with the same slack, since
the partition's trees are the same in both and the func constraints keep the
hold check at every ``SI`` pin. All ten are scan paths from a flop's output
straight into a neighbour's ``SI`` pin, with no cell between and less than
4 um of M2 and M3. Their hold is the flop's clock to output (30 ps at FF, 40
ps at TT) less its hold time, the 8 ps uncertainty and 8 to 12 ps of skew
between the two leaves. The lane-core crossings are not among them; their
worst hold is 14.5 ps at FF (``cross_last``).

Not covered: the partition's paths as the top sees them, which are in
Top level worst paths, and setup at TT and FF.
