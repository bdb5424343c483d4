Release run
===========

Release 1.5, run 66
-------------------

Run 66 is the run that release 1.5 rests on. Commit ``25dc214`` was cloned
afresh, ``build/`` was linked to an empty folder, the locked files were linked
beside the clone, and one command built and judged both levels and ran the
steps after their sign-off::

   make signoff THREADS=8 SIGNOFF_FLAGS=--record

It started at 21:08:43 UTC on 2026-12-29 and stopped at 02:00:24 UTC with exit status 2,
at ``make hold-margin``: the partition's hold margin check failed (below).
The steps after it (``latency``, ``check-units``, ``check-bumps``,
``check-scan``, ``check-measure`` and ``handoff``) were then run in the same
clone and build folder with one more command, which started at 02:05:39 UTC.
Every step of it that finished passed, the top's delivered SDC check at SS,
TT and FF included, the last of them at 04:01 UTC. The command was stopped
during its last step, the hand-off SDC check's own test
(``tests/flow/test_handoff_sdc.py``), before that printed a result, so its
end and exit status are not recorded::

   make -k latency check-units check-bumps check-scan check-measure handoff THREADS=8

The machine ran no other build, simulation or layout job. Both layouts are byte for byte those of run 65,
made in the working build folder from the same design and constraints
(SHA-256 ``9c44ff26…`` for the partition's ``7_finish.def``, as in releases
1.3 and 1.4, and ``936845d1…`` for the top's).

Commit ``25dc214`` differs from the sources of run 65 only in the top's
sign-off configuration, which sets ``patience = 2``, so that each tool's
time-out is twice the default. The top's timing audit at SS runs on one thread:
in this run it took about 59 minutes in the functional mode and 52 minutes in
shift. The earlier attempt at this release run, a clean clone of commit
``60d2de6`` without that setting, started at 00:34:37 UTC on 2026-12-29,
rebuilt the same two layouts and passed the partition's sign-off, but the
top's ended ``SIGNOFF FAIL creekbed: 25 passed; failed: clocks, sdc,
constrained, exceptions``, each on "openroad had not finished after 60
minutes" for the same audit. The gap_end sweeps of the message path unit
bench and a CI run shared the machine with it.

.. list-table::
   :header-rows: 1

   * - step
     - start (UTC)
     - wall time
   * - partition, synthesis to GDS
     - 21:08:43
     - 1 min 20 s
   * - partition sign-off (``signoff run signoff/lane.toml -j 8 --record``)
     - 21:10:03
     - 21 min 9 s
   * - partition measurements and timing views, top synthesis to GDS
     - 21:31:12
     - 13 min 44 s
   * - top sign-off (``signoff run signoff/creekbed.toml -j 8 --record``)
     - 21:44:56
     - 4 h 8 min 35 s
   * - top measurements, partition hold margin check (failed)
     - 01:53:31
     - 6 min 53 s
   * - latency monitor, unit benches, bump feed points, scan shift and
       four-state runs, measurement tests, hand-off folders with the
       delivered SDC check
     - 02:05:39
     - 1 h 56 min to the last output, then stopped during the hand-off SDC check's test

Verdicts
~~~~~~~~

::

   SIGNOFF PASS lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS creekbed: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   largest deficit inside the partition 2.66 ps, margin rounded up 3 ps
   partition_hold_delta: FAIL, deficit 2.66 ps exceeds the margin of 2 ps
   check_latency: PASS, 3276 blocks, each 10 core cycles (limit 18)
   scan_shift: PASS, 4 chains of lane
   scan_shift: PASS, 8 chains of creekbed
   check_handoff_sdc: lane: PASS, 2 files at 1 corners within 1 ps       (SS, TT and FF, each)
   check_handoff: lane: PASS, 15 files in build/handoff/lane
   check_handoff_sdc: creekbed: PASS, 2 files at 1 corners within 1 ps   (SS, TT and FF, each)
   check_handoff: creekbed: PASS, 15 files in build/handoff/creekbed

The model tests (44), the configuration unit bench (9 of 9), the message path
unit bench (6 of 6), its default sweep grid (22 of 22), the combiner unit
bench (22 of 22), the bump feed point check, the four-state runs of both
levels and the measurement scripts' tests passed in the second command.

The partition's hold margin check compares, endpoint by endpoint inside the
partition, the hold slack of the partition timed alone with that of the top
timed flat, at FF and TT in both modes (Partition hold margin). Its largest
deficit was 0.96 ps in run 63. In this run it is 2.66 ps at FF in shift, at
``u_lane3/cross_data[0]$_DFF_P_/D`` (19.10 ps flat against 21.76 ps alone),
a path from a ``lane_clk`` register to a ``core_clk`` register of the
partition. In shift both clock pins of the partition are fed from
``scan_clk`` through the top's two trees, and the top of run 65 brings the
lane tree to ``u_lane3`` 2.6 ps earlier against its core tree than the
partition alone assumes (launch 246.4 ps, capture 249.0 ps later than alone).
In the functional mode such paths are lane-core crossings, which gain hold
flat. The endpoint's flat hold is 19.10 ps, the worst flat hold of the 3,040
endpoints under 15 ps alone is +8.64 ps (at FF in both modes), and sign-off
and the flat measurement meet hold everywhere. The margin of 2 ps therefore
does not bound the loss at every endpoint, as Partition hold margin requires;
it still covers the endpoints that are near their limit. From commit
``e292f88`` the check takes this miss as listed, with its figure of 2.66 ps
and its reason (Partition hold margin, Listed misses), and fails on any
other endpoint over the margin. ``make hold-margin`` at that commit on this
run's build folder (03:19:50 to 03:28:57 UTC, exit status 0) repeated the
comparison and printed::

   partition_hold_delta: MISS (listed), 272 endpoints exceed the margin of 2 ps by their listed figures, largest deficit 2.66 ps; no other endpoint exceeds it

The miss stands in ``signoff/pending`` under ``partition_hold_delta``, and
release 1.5 is not signed off while it stays.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - lane
     - creekbed, release 1.5
   * - setup slack at SS, both modes (sign-off)
     - +24.3 ps
     - +15.2 ps
   * - hold slack at SS, TT and FF, both modes (sign-off)
     - +20.3, +11.0, +7.1 ps
     - +6.2, +4.9, +2.5 ps
   * - static IR drop, worst rail
     - 0.52% at 19.6 mW
     - 1.70% at 460 mW
   * - hold cells, share of cell area
     - 292, 0.53%
     - 4,824, 1.98%
   * - SLVT share
     - 9.4%
     - 8.5%
   * - insertion from the pin at SS, flat; skew
     - 13.3 ps skew
     - core_clk 603.3 ps, lane_clk 658.9 ps; 61.9 ps
   * - clock-pin slew, flat
     -
     - 40.4 ps at TT, 48.3 ps at SS
   * - flat setup at SS, hold at SS, TT and FF
     - +20.5 ps; +20.0, +11.4, +7.2 ps
     - +12.0 ps; +2.3, +4.8, +4.5 ps
   * - worst flat hold at FF: lane to core, core to lane, macro inputs, scan
     -
     - +25.8, +365.8, +5.0, +4.5 ps
   * - latency at the specified events (monitor)
     -
     - 10 core cycles for all 3,276 blocks
   * - top's own cells, synthesis
     -
     - 86,032

The flat hold of the top at SS, +2.3 ps, is in shift, at
``u_rma_parser.pin_data[20]$_DFF_P_/D``; in the functional mode it is +7.5 ps.
The message path unit bench in the same run gave G at 4 ``eth_clk`` cycles
for 1, 2, 3 and 8 beats at each of its three seeds, no message lost at the
sweeps' worst points (BEAMS 4 and 2), and 22 of 22 lines of the default
sweep grid passing.


Release 1.4, run 63
-------------------

Run 63 is the run that release 1.4 rests on. Commit ``9e13805`` was cloned
afresh, ``build/`` was linked to an empty folder, and one command built and
judged both levels and ran every step after their sign-off::

   make signoff THREADS=8 SIGNOFF_FLAGS=--record

It started at 02:50:34 UTC and ended at 08:11:16 UTC with exit status 0. The
partition's sources and scripts are those of release 1.1, and the top is a new
layout from release 1.4's sources. The top's layout is byte for byte that of
run 62, made in the working build folder from the same sources (SHA-256
``6b8d7128…`` for ``7_finish.def``), and the partition's is byte for byte that of
release 1.3's run 58 (``9c44ff26…``).

The clone's parent folder held no locked files when the partition was judged,
so the partition's ``lock`` check had nothing to compare and reads "not
applicable". The locked files were linked beside the clone before the top's
sign-off began, and the top's ``lock`` check passed; the project's files under
the lock are the same for both levels, and CI checks both.

.. list-table::
   :header-rows: 1

   * - step
     - start (UTC)
     - wall time
   * - partition, synthesis to GDS
     - 02:50:34
     - 55 s
   * - partition sign-off (``signoff run signoff/lane.toml -j 8 --record``)
     - 02:51:29
     - 18 min 15 s
   * - partition timing views, top synthesis to GDS
     - 03:09:44
     - 11 min 36 s
   * - top sign-off (``signoff run signoff/creekbed.toml -j 8 --record``)
     - 03:21:20
     - 3 h 25 min 25 s
   * - measurements of both levels, hold margin, latency monitor, unit
       benches, bump feed points, scan shift and four-state runs, measurement
       tests, hand-off folders with the delivered SDC check
     - 06:46:45
     - 1 h 24 min 31 s

Verdicts
~~~~~~~~

::

   SIGNOFF PASS lane: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS creekbed: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   partition_hold_delta: largest deficit inside the partition 0.96 ps, margin 2 ps
   check_latency: PASS, 3276 blocks, each 10 core cycles (limit 18)
   scan_shift: PASS, 4 chains of lane
   scan_shift: PASS, 8 chains of creekbed
   check_handoff_sdc: creekbed: PASS, 2 files at 1 corners within 1 ps   (SS, TT and FF, each)
   check_handoff_sdc: lane: PASS, 2 files at 1 corners within 1 ps       (SS, TT and FF, each)
   check_handoff: creekbed: PASS, 15 files in build/handoff/creekbed
   check_handoff: lane: PASS, 15 files in build/handoff/lane

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - lane
     - creekbed, release 1.4
   * - setup slack at SS, both modes (sign-off)
     - +24.3 ps
     - +27.9 ps
   * - hold slack at SS, TT and FF, both modes (sign-off)
     - +20.3, +11.0, +7.1 ps
     - +7.2, +4.5, +2.2 ps
   * - static IR drop, worst rail
     - 0.52% at 19.6 mW
     - 1.58% at 452 mW
   * - hold cells, share of cell area
     - 292, 0.53%
     - 5,059, 2.43%
   * - SLVT share
     - 9.4%
     - 5.5%
   * - insertion from the pin at SS, flat; skew
     - 13.3 ps skew
     - core_clk 575.1 ps, lane_clk 659.8 ps; 47.9 ps
   * - clock-pin slew, flat
     -
     - 37.8 ps at TT, 48.3 ps at SS
   * - flat setup at SS, hold at SS, TT and FF
     - +20.5 ps; +20.0, +11.4, +7.2 ps
     - +20.5 ps; +9.7, +6.3, +4.5 ps
   * - worst flat hold at FF: lane to core, core to lane, macro inputs, scan
     -
     - +28.8, +363.8, +4.9, +4.5 ps
   * - latency at the specified events (monitor)
     -
     - 10 core cycles for all 3,276 blocks
   * - top's own cells, synthesis
     -
     - 72,960

The message path unit bench in the same run gave G at 4 ``eth_clk`` cycles
for 1, 2, 3 and 8 beats at each of its three seeds, rows free 5 core cycles
after the return, and the known losses of Packet buffer rows (7 of 16 streams
with the window closed 1,645 core cycles after the set's close, none at 1,200
and 800, and one first message at 1 of 16 phases of the ``CONTROL`` gap input).

Release 1.3, run 58
-------------------

Run 58 is the run that release 1.3 rests on. Commit ``ec53009`` was cloned
afresh, ``build/`` was linked to an empty folder, and one command built and
judged both levels::

   make signoff THREADS=8 SIGNOFF_FLAGS=--record

The section-ID ECO is no longer in ``make signoff``, since its change is part of
the sources, and the top is a new run of the flow from them. The partition's
sources and scripts are those of release 1.1. It started at 15:25:39 UTC.
Both sign-off runs passed. The top's took 3 hours 29 minutes beside the
working build's runs. The run would then stop at ``make check-units``, whose
clock root bench did not build at this commit (Port fault repairs, Open), so
the steps after the top's sign-off were run at commit ``bbc5492`` in the
working build on run 56's files, which are byte for byte this run's top and
partition. The flat figures below come from that ``make measure-creekbed``.

.. list-table::
   :header-rows: 1

   * - step
     - start (UTC)
     - wall time
   * - partition, synthesis to GDS
     - 15:25:41
     - 1 min 30 s
   * - partition sign-off (``signoff run signoff/lane.toml -j 8 --record``)
     - 15:27:11
     - 20 min 35 s
   * - partition timing views and measurements, top synthesis to GDS
     - 15:47:51
     - 12 min 19 s
   * - top sign-off (``signoff run signoff/creekbed.toml -j 8 --record``)
     - 16:00:10
     - 3 h 28 min 58 s

The partition's sources and flow are release 1.1's, and its sign-off figures
and measurement reports equal run 39's. The top's layout is byte for byte run
56's (SHA-256 ``808639f8…`` for ``7_finish.def``). Run 57, the first start, from
commit ``3cb0355``, stopped at the partition's gate-level check (Port fault
repairs), and the run was made again from an empty folder at commit
``ec53009``.

Verdicts
~~~~~~~~

::

   SIGNOFF PASS lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS creekbed: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

In the working build on run 56's files, at commit ``bbc5492`` (the latency monitor at
``0a9061f``, whose sources are the same)::

   partition_hold_delta: largest deficit inside the partition 1.54 ps, margin rounded up 2 ps
   check_latency: PASS, 3276 blocks, each 10 core cycles (limit 18)
   scan_shift: PASS, 4 chains of lane
   scan_shift: PASS, 8 chains of creekbed
   check_handoff: lane: PASS, 15 files in build/handoff/lane
   check_handoff_sdc: creekbed: PASS, 2 files at 1 corners within 1 ps

The top's delivered SDC check at TT and FF was still running when this record
was written.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - lane
     - creekbed, release 1.3
   * - setup slack at SS, both modes (sign-off)
     - +24.3 ps
     - +15.3 ps
   * - hold slack at SS, TT and FF, both modes (sign-off)
     - +20.3, +11.0, +7.1 ps
     - +8.1, +5.9, +2.4 ps
   * - static IR drop, worst rail
     - 0.52% at 19.6 mW
     - 1.58% at 450 mW
   * - hold cells, share of cell area
     - 292, 0.53%
     - 4,826, 2.49%
   * - SLVT share
     - 9.4%
     - 5.6%
   * - insertion from the pin at SS, flat; skew
     - 13.3 ps skew
     - core_clk 555.8 ps, lane_clk 649.3 ps; 57.9 ps
   * - clock-pin slew, flat
     -
     - 32.8 ps at TT, 48.3 ps at SS
   * - flat setup at SS, hold at SS, TT and FF
     - +20.5 ps; +20.0, +11.4, +7.2 ps
     - +13.0 ps; +7.6, +5.8, +5.1 ps
   * - worst flat hold at FF: lane to core, core to lane, macro inputs, scan
     -
     - +27.8, +365.9, +5.2, +5.1 ps
   * - latency at the specified events (monitor)
     -
     - 10 core cycles for all 3,276 blocks
   * - top's own cells, synthesis
     -
     - 70,375

Release 1.2, run 52
-------------------

Run 52 is the run that release 1.2 rests on. Commit ``1377056`` was cloned
afresh, ``build/`` was linked to an empty folder, and one command built and
judged release 1.1's two levels and the section-ID ECO on its top::

   make signoff THREADS=8 SIGNOFF_FLAGS=--record

Besides the steps of release 1.1's run (below), ``make signoff`` now applies
the ECO's patches to a copy of the sources, synthesizes the reference netlist,
checks release 1.1's finished top against the start checksums, runs the ECO
stage and the finish on it, delivers the ECO'd top's hand-off folder, and runs
the ECO configuration's whole sign-off, its flat measurements, the latency
monitor on the patched RTL, the scan shift through the ECO'd netlist and the
four-state run of the patched RTL. It ended with exit 0 after
5 hours 58 minutes (23:38:06 to 05:36:27 UTC).

.. list-table::
   :header-rows: 1

   * - step
     - start (UTC)
     - wall time
   * - partition, synthesis to GDS
     - 23:38:07
     - 0 min 50 s
   * - partition sign-off (``signoff run signoff/lane.toml -j 8 --record``)
     - 23:38:57
     - 11 min 49 s
   * - partition timing views and measurements, top synthesis to GDS with the
       eco stage
     - 23:50:46
     - 7 min 2 s
   * - top sign-off (``signoff run signoff/creekbed.toml -j 8 --record``)
     - 23:57:48
     - 115 min 34 s
   * - top measurements, hold margin, latency monitor, unit benches, bumps,
       scan shift, four-state and measurement tests
     - 01:53:22
     - 6 min 33 s
   * - hand-off folders of the partition and the top, with the delivered SDC
       check
     - 01:59:55
     - 36 min 48 s
   * - ECO: patched copy, reference synthesis, start checksums, ECO stage and
       finish
     - 02:36:43
     - 3 min 30 s
   * - ECO'd top's hand-off folder with the delivered SDC check, the
       hand-off check's tests, and the ECO's frozen table check
     - 02:40:13
     - 41 min 13 s
   * - ECO sign-off (``signoff run signoff/creekbed_section_id.toml -j 8
       --record``)
     - 03:21:26
     - 131 min 4 s
   * - ECO'd top's flat measurements, latency monitor on the patched RTL, scan
       shift and four-state runs
     - 05:32:30
     - 3 min 57 s

The layout stages of both released levels took minutes because the
place-and-route tool returned the results of identical earlier runs from its
cache. The start checksums matched (``7_finish.def: OK``, ``7_finish.v:
OK``), so the ECO started from the bytes of run 39's finished top, and the
ECO stage's DEF, finished DEF and netlist are byte for byte those of run 48
(SHA-256 ``3ff67077…`` for ``6_eco.def``, ``bd9e6bae…`` for
``7_finish.def``, ``657ebbb8…`` for ``7_finish.v``). Its change report and
chain report are the same files as run 48's. A first start of this run, at
23:25, had no lock folder beside the clone, so the partition's ``lock`` check
did not apply; it was stopped during the top's placement and the run was made
again from an empty folder.

Verdicts
~~~~~~~~

::

   SIGNOFF PASS lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS creekbed: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS creekbed_section_id: 30 passed; not applicable: antenna, rebuilt, faults, record
   partition_hold_delta: largest deficit inside the partition 1.54 ps, margin rounded up 2 ps
   check_latency: PASS, 3276 blocks, each 10 core cycles (limit 18)
   scan_shift: PASS, 4 chains of lane
   scan_shift: PASS, 8 chains of creekbed
   check_handoff: lane: PASS, 15 files in build/handoff/lane
   check_handoff: creekbed: PASS, 15 files in build/handoff/creekbed
   check_handoff: creekbed: PASS, 15 files in build/handoff/creekbed_section_id
   eco_frozen: signoff/creekbed_section_id.toml lists the changes (1416 added, 0 removed, 56 resized, 47 moved)
   check_latency: PASS, 3276 blocks, each 10 core cycles (limit 10)
   scan_shift: PASS, 8 chains of creekbed
   four_state: PASS, eth_tx_tvalid eth_tx_tlast eth_tx_tkeep fe_lane_clk scan_out known from the release of core_rst_n and eth_rst_n after 49664 ps through 400 cycles of the slowest clock

The last three lines are the ECO's targets: the latency monitor on the
patched RTL, held to release 1.1's 10 cycles; the scan shift through the ECO'd
netlist; the four-state run of the patched RTL. The ECO'd top's 22 flat
measurement reports (``make measure-creekbed_section_id``) are the same as
run 48's, line for line, but for their build folder paths.

``record`` wrote ``runs/signoff.csv`` at each level. The rows of both
released levels came out unchanged. Of the ECO's rows only ``power_mw``
changed, from 292.9 to 450.0 mW: run 49 counted no power for the eight
partitions, whose own sign-off record did not match their rewritten GDS in
that build folder, and run 52 counts each at the 19.64 mW of its own run. The
ECO configuration's ``frozen``, ``goals`` (cells added 1,416, removed 0,
resized 56, moved 47; nets rerouted 3,098) and ``levels`` checks passed in
this one run.

Figures
~~~~~~~

The two released levels gave the figures of run 39 (below) in every row:
their layouts are the same files. The ECO'd top's column is this run's.

.. list-table::
   :header-rows: 1

   * - figure
     - lane
     - creekbed, release 1.1
     - creekbed_section_id, release 1.2
   * - setup slack at SS, both modes (sign-off)
     - +24.3 ps
     - +13.9 ps
     - +11.9 ps
   * - hold slack at SS, TT and FF, both modes (sign-off)
     - +20.3, +11.0, +7.1 ps
     - +2.9, +5.5, +2.7 ps
     - +5.0, +6.2, +2.4 ps
   * - static IR drop, worst rail
     - 0.52% at 19.6 mW
     - 1.66% (11.6 mV) at 449 mW
     - 1.66% (11.6 mV) at 450 mW
   * - hold cells, share of cell area
     - 292, 0.53%
     - 4,980, 2.68%
     - 4,994, 2.66%
   * - SLVT share
     - 9.4%
     - 5.5%
     - 5.6%
   * - insertion from the pin at SS, flat; skew
     - 13.3 ps skew
     - core_clk 549.8 ps, lane_clk 664.5 ps; 65.0 ps
     - core_clk 549.8 ps, lane_clk 664.5 ps; 65.0 ps
   * - clock-pin slew, flat
     -
     - 32.8 ps at TT, 48.3 ps at SS
     - 33.3 ps at TT (a new register), 48.3 ps at SS
   * - flat setup at SS, hold at SS, TT and FF
     - +20.5 ps; +20.0, +11.4, +7.2 ps
     - +12.6 ps; +8.6, +6.6, +5.1 ps
     - +12.0 ps; +9.7, +7.3, +5.1 ps
   * - worst flat hold at FF: lane to core, core to lane, macro inputs, scan
     -
     - +39.0, +355.4, +5.2, +5.1 ps
     - +39.0, +355.4, +5.2, +5.1 ps
   * - latency at the specified events (monitor)
     -
     - 10 core cycles for all 3,276 blocks
     - 10 core cycles for all 3,276 blocks, patched RTL

Release 1.1, run 39
-------------------

Run 39 is the run that release 1.1 rests on. Commit ``a421c4a`` was cloned
afresh, ``build/`` was linked to an empty folder, and one command built and
judged both levels::

   make signoff THREADS=4 SIGNOFF_FLAGS=--record

``make signoff`` builds the partition to GDS and runs its whole sign-off, then
its measurements, then the top to GDS on the partition's views, its whole
sign-off and measurements, the partition's hold margin check, the latency
monitor, the unit benches, the bump, scan and measurement tests and the
hand-off folders. It ended with exit 0 after 2 hours 57 minutes.

.. list-table::
   :header-rows: 1

   * - step
     - start (UTC)
     - wall time
   * - partition, synthesis to GDS
     - 13:46:38
     - 1 min 2 s
   * - partition sign-off (``signoff run signoff/lane.toml -j 4 --record``)
     - 13:47:40
     - 14 min 34 s
   * - partition timing views and measurements
     - 14:02:14
     - 0 min 19 s
   * - top, synthesis to GDS with the eco stage
     - 14:02:33
     - 7 min 44 s
   * - top sign-off (``signoff run signoff/creekbed.toml -j 4 --record``)
     - 14:10:17
     - 108 min 42 s
   * - top measurements, flat at SS, TT and FF
     - 15:59:21
     - 3 min 13 s
   * - partition hold margin (``make hold-margin``)
     - 16:02:34
     - 0 min 47 s
   * - latency monitor, unit benches, bumps, scan shift and four-state runs
     - 16:03:21
     - 1 min 20 s
   * - measurement tests (``make check-measure``)
     - 16:04:41
     - 1 min 5 s
   * - hand-off folders with the delivered SDC check (``make handoff``)
     - 16:05:46
     - 38 min 4 s

The layout stages took minutes because the place-and-route tool returned the
results of identical earlier runs from its cache. The finished DEF files and
netlists of both levels are byte for byte those of run 38.

::

   SIGNOFF PASS lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS creekbed: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   partition_hold_delta: largest deficit inside the partition 1.54 ps, margin rounded up 2 ps
   check_latency: PASS, 3276 blocks, each 10 core cycles (limit 18)
   scan_shift: PASS, 4 chains of lane
   scan_shift: PASS, 8 chains of creekbed
   check_handoff_sdc: creekbed: creekbed_func_ff.sdc at FF: 4 clocks, 17 unconstrained endpoints, ...; 2454 port checks; largest difference 0.00 ps
   check_handoff_sdc: creekbed: creekbed_shift_ff.sdc at FF: 1 clocks, 21110 unconstrained endpoints, ...; 2459 port checks; largest difference 0.00 ps
   check_handoff: lane: PASS, 15 files in build/handoff/lane
   check_handoff: creekbed: PASS, 15 files in build/handoff/creekbed

.. list-table::
   :header-rows: 1

   * - figure
     - lane
     - creekbed
   * - setup slack at SS, both modes (sign-off)
     - +24.3 ps
     - +13.9 ps
   * - hold slack at SS, TT and FF, both modes (sign-off)
     - +20.3, +11.0, +7.1 ps
     - +2.9, +5.5, +2.7 ps
   * - static IR drop, worst rail
     - 0.52% at 19.6 mW
     - 1.66% (11.6 mV) at 449 mW
   * - line and branch coverage
     - 100%, 100%
     - 99.5%, 99.6%
   * - mutants caught, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 20 of 20
   * - hold cells, share of cell area
     - 292, 0.53%
     - 4,980, 2.68%
   * - SLVT share
     - 9.4%
     - 5.5%
   * - insertion from the pin at SS, flat
     -
     - core_clk 549.8 ps, lane_clk 664.5 ps
   * - skew at SS
     - 13.3 ps
     - 65.0 ps across the block
   * - clock-pin slew, flat
     -
     - 32.8 ps at TT, 48.3 ps at SS
   * - flat setup at SS, hold at SS, TT and FF
     - +20.5 ps; +20.0, +11.4, +7.2 ps
     - +12.6 ps; +8.6, +6.6, +5.1 ps
   * - throughput, cycles per subcarrier
     - 3.000
     - 3.000
   * - latency at the specified events (monitor)
     -
     - 10 core cycles for all 3,276 blocks

Every delivered SDC file of both levels timed within 0.00 ps of the flow's
constraints at its corner, per clock and per port. The mutant survivors are
those of run 28, listed below. The hold table was written after ``make
signoff`` by ``make hold-table`` in the same build folder, and the pictures
by ``make pictures``. The layouts were not compared with those of release 1.0,
since the flow changed.

Release 1.0, run 28
-------------------

Run 28 is the run that release 1.0 rests on. Commit ``6a5e701`` was cloned
afresh, ``build/`` was linked to an empty folder, and one command built and
judged both levels::

   make signoff THREADS=4 SIGNOFF_FLAGS=--record

``make signoff`` builds the partition to GDS and runs its whole sign-off, then
its measurement scripts, then the top to GDS on the partition's views and its
whole sign-off and measurements, and last the latency monitor's workload run.
It ended with exit 0 after 2 hours 7 minutes.

.. list-table::
   :header-rows: 1

   * - step
     - start (UTC)
     - wall time
   * - partition, synthesis to GDS
     - 02:13:21
     - 0 min 47 s
   * - partition sign-off (``signoff run signoff/lane.toml -j 4 --record``)
     - 02:14:08
     - 14 min 10 s
   * - partition timing views and measurements
     - 02:28:21
     - 0 min 28 s
   * - top, synthesis to GDS with the eco stage
     - 02:28:49
     - 8 min 18 s
   * - top sign-off (``signoff run signoff/creekbed.toml -j 4 --record``)
     - 02:37:07
     - 100 min 6 s
   * - top measurements, flat at SS, TT and FF
     - 04:17:33
     - 2 min 58 s
   * - latency monitor (``make latency``)
     - 04:20:31
     - 1 s

The layout stages took minutes because the place-and-route tool returned the
results of identical earlier runs from its cache. The finished DEF files and
netlists of both levels are byte for byte those of runs 10 and 26.

Verdicts
~~~~~~~~

::

   SIGNOFF PASS lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS creekbed: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The checks that did not apply are the frozen-design check (no ECO
configuration), antenna (the kit has no antenna rules), rebuilt views and
project faults (none listed), the partition's macros and levels (it has
neither), and record, which wrote ``runs/signoff.csv`` instead of comparing
against it. The file came out unchanged, since the figures equal those of the
last recorded runs.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - lane
     - creekbed
   * - setup slack at SS, both modes (sign-off)
     - +33.0 ps
     - +14.0 ps
   * - hold slack at FF, both modes (sign-off)
     - +8.1 ps
     - +3.8 ps
   * - hold slack at TT, both modes (sign-off)
     - +14.4 ps
     - +10.1 ps
   * - static IR drop, worst rail
     - 0.50% at 19.8 mW
     - 1.71% (12.0 mV) at 450 mW
   * - line and branch coverage
     - 100%, 100%
     - 99.5%, 99.6%
   * - mutants caught, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 20 of 20
   * - hold cells, share of cell area
     - 954, 2.02%
     - 14,119, 6.64%
   * - SLVT share
     - 8.9%
     - 4.2%
   * - insertion from the pin at SS, flat
     -
     - core_clk 538.3 ps, lane_clk 646.8 ps
   * - skew at SS
     - 13.1 ps
     - 48.1 ps across the block
   * - clock-pin slew, flat
     -
     - 32.4 ps at TT, 47.7 ps at SS
   * - flat setup at SS, hold at TT and FF
     - +29.5 ps, +14.8 ps, +8.2 ps
     - +10.8 ps, +8.5 ps, +4.3 ps
   * - throughput, cycles per subcarrier
     - 3.000
     - 3.000
   * - latency at the specified events (monitor)
     -
     - 10 core cycles for all 3,276 blocks

The lane figures under "flat" come from the partition timed on its own
extracted wires. Hold by class at each corner and mode is in Hold by path
class, which ``scripts/hold_table.py`` wrote from this run's reports.

Mutants
~~~~~~~

The top's draw left one survivor, ``rtl/lane_weights.sv`` line 94
(``'|phase'`` stuck at 1). No port can observe it, for the reason given in
Testbench, Mutants. The partition's draw left two:

::

   20 (all): rtl/lane_weights.sv:58: u_weights.pending[332] inverted (Yosys's $dff, pin Q, bit 20 of 24)
   107 (control): rtl/lane_beam.sv:29: g_beam[0].u_beam.round_enable inverted as the condition of 'beam <= {beam_im, beam_re};'

The partition's bench runs only the workload. Neither survivor was analysed
further. Both pass the bars, and they need better tests.

Not run here
~~~~~~~~~~~~

The hand-off views, the layout pictures and the hold table were made after
``make signoff`` in the same build folder, by ``make handoff`` (8 threads, 40
minutes), ``make pictures`` and ``scripts/hold_table.py``. The pictures came
out unchanged. The hand-off check passed for both folders (15 files each), and
every delivered SDC file timed within 0.00 ps of the flow's constraints at its
corner, per clock and per port::

   check_handoff_sdc: creekbed: creekbed_func_ff.sdc at FF: 4 clocks, 17 unconstrained endpoints, ...; 2454 port checks; largest difference 0.00 ps
   check_handoff_sdc: creekbed: creekbed_shift_ff.sdc at FF: 1 clocks, 21110 unconstrained endpoints, ...; 2463 port checks; largest difference 0.00 ps
   check_handoff: lane: PASS, 15 files in build/handoff/lane
   check_handoff: creekbed: PASS, 15 files in build/handoff/creekbed

The CI target was run apart on the same commit with 4 threads, in a clone of
its own with an empty home folder (``make ci``), and passed in 66 minutes.
