Top level worst paths
=====================

The routed top of run 26 (commit ``e220b21``) was timed flat, as
``scripts/measure_flat_timing.tcl`` times it: the top's and the partition's
routed netlists, the top's extracted wires and the partition's extracted
wires read into each of the eight copies, with propagated clocks and the
top's func and shift constraints. ``scripts/report_paths.tcl`` wrote the five
worst setup paths at SS in func, the worst one in shift, and the five worst
hold paths at FF and TT in both modes, then read the partition's and the
top's routed layouts for the length and layers of each path's nets. For each
corner and mode:

::

   MEASURE_NETLISTS="build/measure/creekbed.v build/measure/lane.v" MEASURE_TOP=creekbed \
   MEASURE_BLOCK=lane MEASURE_SPEF=build/measure/creekbed.spef \
   MEASURE_BLOCK_SPEF=build/measure/lane.spef MEASURE_SDC=constraints/creekbed_func.sdc \
   MEASURE_CORNER=SS MEASURE_MODE=func PATHS_CHECKS=setup PATHS_COUNT=5 PATHS_RAW=top_raw.txt

with the script run by the place-and-route tool on 4 threads, and then
``PATHS_SCOPE=partition PATHS_DB=build/lane/7_finish.odb`` and
``PATHS_DB=build/creekbed/7_finish.odb`` for the table. A flat run takes
about eleven seconds and 1.6 GB. The columns and the rule for the limit are
those of Lane worst paths. The memories are timed by their typical views
with a 10% derate, so the macro paths are estimates.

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
     - 10.8
     - ``u_beam_combine.u_compressor``
     - ``u_message_path.u_write``
     - internal
     - 504.0 / 427.1
     - -23.4
     - 17/9
     - 52%
     - 263, M7 M3
     - wire
   * - func
     - 12.0
     - ``u_message_path.u_write``
     - ``u_message_path.u_buffer.g_macro[9].u_regfile``
     - macro input
     - 501.5 / 434.9
     - -16.6
     - 14/14
     - 86%
     - 397, M3 M5
     - wire
   * - func
     - 15.4
     - ``u_message_path.u_segmenter``
     - ``u_message_path.u_segmenter``
     - internal
     - 503.4 / 431.0
     - -29.7
     - 17/11
     - 57%
     - 290, M7 M3
     - wire
   * - func
     - 16.5
     - ``u_message_path.u_write``
     - ``u_message_path.u_buffer.g_macro[2].u_regfile``
     - macro input
     - 498.8 / 433.3
     - -22.8
     - 14/14
     - 86%
     - 411, M7 M3
     - wire
   * - func
     - 20.2
     - ``u_beam_combine.u_compressor``
     - ``u_message_path.u_segmenter``
     - internal
     - 504.0 / 430.0
     - -31.3
     - 17/10
     - 43%
     - 312, M7 M6
     - wire
   * - shift
     - 264.9
     - ``u_config_fifo``
     - ``u_config_fifo``
     - scan
     - 623.5 / 450.2
     - -173.3
     - 8/4
     - 0%
     - 194, M7 M5
     - max delay

The five func paths all end in the east strip. Two run from the compressor's
block registers (``rb_carrier``) into the write data registers and the
segmenter, two from the write data registers into the packet buffer macros,
and one stays inside the segmenter. Each covers 260 to 410 um, mostly on M7, and
nine to fourteen of its cells are repeaters, so the wire and its repeaters
take 43 to 86% of the data path. The clock adds to it. The launching registers
are reached at about 500 ps (late) and the capturing ones at about 430 ps
(early), and after the reconvergence credit the capture clock still comes 17
to 31 ps before the launch clock on every one of them. The shift path is the configuration FIFO's entries into its read
registers, held by a 678 ps ``set_max_delay`` that ignores clock latency, so
its latency columns do not apply.

The alignment pairs
~~~~~~~~~~~~~~~~~~~

The placed picture (``doc/images/creekbed_place.png``) has the top's standard
cells in the north-east quarter, while the alignment pairs span the whole row
of partitions with the band north of the western pairs empty. The western
pairs' worst paths were listed separately with ``PATHS_FROM``:

.. list-table::
   :header-rows: 1

   * - from
     - slack (ps)
     - end unit
     - depth
     - wire share
     - length (um)
   * - ``u_beam_combine.g_lane[0].u_align``
     - 55.3
     - ``u_beam_combine.g_lane[7].u_align``
     - 15/2
     - 8%
     - 81
   * - ``u_beam_combine.g_lane[7].u_align``
     - 61.1
     - ``u_beam_combine.g_lane[2].u_align``
     - 17/3
     - 12%
     - 116
   * - alignment macro inputs, all pairs
     - 239.7
     - ``g_lane[7].u_align.g_bank[1].u_buffer``
     - 7/7
     - 81%
     - 72
   * - alignment macro outputs, all pairs
     - 146.5
     - ``g_lane[7].u_align``
     - 5/4
     - 33%
     - 220

The worst top setup paths are therefore not the long runs from the western
alignment pairs to the combiner. Those pairs' worst path is the lock
broadcast between lanes, 44 ps better than the top's worst, and the alignment
macros keep more than 140 ps on both sides. The worst paths are the
compressor's and the write registers' runs into the east strip. They would be
shortened by placing the compressor's block registers at the east end of the
combiner band beside the segmenter, and the packet buffer's write data
registers beside the macro that each one feeds, since their paths now run
about 400 um. Capture clocks no earlier than the launch
clocks on these paths would give back the 17 to 31 ps of skew. This is a finding for the
record, and the design is unchanged.

Hold at FF and TT
-----------------

.. list-table::
   :header-rows: 1

   * - corner
     - slack (ps)
     - start unit
     - end unit
     - class
     - launch / capture, func (ps)
     - skew (ps)
     - depth
     - limit
   * - FF
     - 4.3
     - ``u_message_path.u_eth_tx``
     - ``u_rma_parser``
     - scan
     - 121.9 / 153.4
     - 16.0
     - 0/0
     - clock
   * - FF
     - 4.8
     - ``u_beam_combine.u_compressor``
     - ``u_beam_combine.u_compressor``
     - scan
     - 270.1 / 322.3
     - 11.1
     - 0/0
     - clock
   * - FF
     - 4.8
     - ``u_beam_combine.u_compressor``
     - ``u_beam_combine.u_compressor``
     - scan
     - 282.5 / 325.0
     - 10.6
     - 0/0
     - clock
   * - FF
     - 5.2
     - ``u_message_path.u_eth_tx``
     - ``u_message_path.u_eth_tx``
     - scan
     - 122.5 / 151.7
     - 10.4
     - 0/0
     - clock
   * - FF
     - 5.4
     - ``u_beam_combine.g_lane[6].u_align``
     - ``u_beam_combine.g_lane[6].u_align.g_bank[0].u_buffer``
     - macro input
     - 270.5 / 322.2
     - 13.1
     - 3/3
     - macro
   * - TT
     - 8.5
     - ``u_beam_combine.u_compressor``
     - ``u_beam_combine.u_compressor``
     - scan
     - 336.3 / 389.2
     - 14.7
     - 0/0
     - clock
   * - TT
     - 10.8
     - ``u_message_path.u_eth_tx``
     - ``u_message_path.u_eth_tx``
     - scan
     - 150.5 / 187.3
     - 13.2
     - 0/0
     - clock
   * - TT
     - 10.8
     - ``u_beam_combine.g_lane[4].u_align``
     - ``u_beam_combine.g_lane[4].u_align``
     - scan
     - 325.1 / 389.7
     - 13.0
     - 0/0
     - clock
   * - TT
     - 10.9
     - ``u_beam_combine.u_compressor``
     - ``u_beam_combine.u_compressor``
     - scan
     - 324.7 / 388.3
     - 13.5
     - 0/0
     - clock
   * - TT
     - 11.2
     - ``u_beam_combine.u_compressor``
     - ``u_beam_combine.u_compressor``
     - scan
     - 329.2 / 389.8
     - 13.4
     - 0/0
     - clock

The shift mode gives the same ten paths with the same slack and skew. Its
arrivals are later, since every tree starts from ``scan_clk`` (310.2 and
360.9 ps for the first path). Nine of the ten are scan paths from a flop's
output straight into a neighbour's ``SI`` pin, with 10 to 16 ps of skew
between the two leaves after the reconvergence credit. The worst,
``eth_tx_tdata[75]`` into ``u_rma_parser.beat_index[1]``, crosses 51 um of M5
between two eth_clk leaves. The fifth at FF is an alignment macro's write
data, whose 55 ps hold (50 ps and the 10% derate) is met by three delay cells
while the macro's clock pin arrives 13 ps after its launching flop's. No path
inside a partition is among them, and no lane-core crossing.

Not covered: setup at TT and FF, the paths' crosstalk, and the macros'
timing, which rests on typical views.
