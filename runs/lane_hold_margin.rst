Partition hold margin
=====================

The partition's flow repairs hold with a margin (``hold_margin`` in
``flow/lane/settings.tcl``, 10 ps) because flat timing with the top was
expected to read the partition's own hold a few ps worse than the partition
timed alone. This record measures that difference endpoint by endpoint on
the release 1.0 layouts (run 28, commit 6a5e701) and derives the margin from
it.

Method
------

``scripts/partition_hold_delta.tcl`` times one level in one corner and mode
and lists, for every hold endpoint inside the partition, the worst hold slack
with its path's startpoint, launch and capture clocks, the arrival at the
path's first point, the data arrival, the required time and the capture
clock pin's arrival and slew. The partition alone is read as the measure-lane
target reads it, from its routed database with the abstract stage's SPEF of
the same corner and ``constraints/lane_func.sdc`` or ``lane_shift.sdc``. The
flat top is read as measure-creekbed reads it, from the exported netlists of
both levels, the top's SPEF and the partition's SPEF read into each of the
eight copies with ``read_spef -path``, under ``constraints/creekbed_func.sdc``
or ``creekbed_shift.sdc``. Each run took about 15 s on 3 threads, the flat
ones in 2.4 GB. ``scripts/partition_hold_delta.py`` then joins the listings
on the partition-local pin name (``u_lane3/clockgate$_49/ENA`` against
``clockgate$_49/ENA``). The release build's folder was read, and every
corner and mode was run as follows, with ``LIB_FILES`` set to the corner's
libraries as the Makefile's ``measure_libs`` sets them and the script run by
the place-and-route tool as ``PNR_RUN`` runs the measure scripts:

::

   MACRO_LIB_FILES= MEASURE_DB=build/lane/7_finish.odb \
   MEASURE_SPEF=build/lane/abstract/lane_FF.spef MEASURE_SDC=constraints/lane_func.sdc \
   MEASURE_CORNER=FF MEASURE_MODE=func HOLD_DELTA_OUT=alone_FF_func.txt

   MACRO_LIB_FILES="$LIB_DIR/fakeram_256x128.lib $LIB_DIR/fakeregfile_128x64.lib" \
   MEASURE_NETLISTS="build/measure/creekbed.v build/measure/lane.v" MEASURE_TOP=creekbed \
   MEASURE_BLOCK=lane MEASURE_SPEF=build/measure/creekbed.spef \
   MEASURE_BLOCK_SPEF=build/measure/lane.spef MEASURE_SDC=constraints/creekbed_func.sdc \
   MEASURE_CORNER=FF MEASURE_MODE=func HOLD_DELTA_OUT=flat_FF_func.txt

   python3 scripts/partition_hold_delta.py --reports DIR --corners FF TT

The deficit of an endpoint is its alone slack less its flat slack, so a
positive deficit means the flat top reads less hold. The endpoints are the
flops' ``D`` and ``SI`` pins, the lockup latches' ``D`` pins and the clock
gates' ``ENA`` pins, 9,778 in func and 9,777 in shift. The partition's
output ports are left out, since inside the top they are not endpoints. The
script fails if an endpoint timed on one side is missing on the other. The
only exception is an endpoint whose worst path alone starts at a partition
input port, because the top may declare that path false. Three scan inputs
fed from ``scan_in`` are such endpoints in func, where the top has no hold
check on the chains passing between partitions. The 99.9th percentile is
taken by nearest rank over all copies.

Results
-------

.. list-table::
   :header-rows: 1

   * - corner
     - mode
     - endpoints
     - largest deficit (ps)
     - 99.9th percentile (ps)
     - endpoint
     - worst flat slack under 15 ps alone (ps)
   * - FF
     - func
     - 78,200
     - 0.92
     - 0.86
     - ``u_lane3/clockgate$_49/ENA``
     - 8.23
   * - FF
     - shift
     - 78,216
     - 0.92
     - 0.86
     - ``u_lane3/clockgate$_49/ENA``
     - 8.23
   * - TT
     - func
     - 78,200
     - 1.58
     - 1.03
     - ``u_lane0/clockgate$_87/ENA``
     - 14.79
   * - TT
     - shift
     - 78,216
     - 1.58
     - 1.03
     - ``u_lane0/clockgate$_87/ENA``
     - 14.79
   * - SS
     - func
     - 78,200
     - 2.31
     - 1.68
     - ``u_lane3/clockgate$_87/ENA``
     - none under 15 ps

SS in shift gives the same figures as SS in func.
The worst endpoint under 15 ps alone is ``u_weights.active[686]$_DFFE_PP_/SI``
at FF and ``u_weights.shadow[746]$_DFFE_PP_/SI`` at TT, and its flat slack
equals its alone slack. Of the 1,068 endpoints that are under 15 ps alone at
FF in func, none loses more than 0.06 ps flat in any copy.

By class, from each endpoint's worst path alone, in func (the shift mode
gives the same deficits except for the input ports, and has no crossings):

.. list-table::
   :header-rows: 1

   * - class
     - endpoints
     - largest deficit at FF (ps)
     - largest deficit at TT (ps)
   * - clock gate enables
     - 744
     - 0.92
     - 1.58
   * - internal
     - 37,384
     - 0.27
     - 0.51
   * - scan inputs
     - 38,712
     - 0.13
     - 0.03
   * - partition input ports
     - 800 (824 in shift)
     - -13.15 (-10.88 in shift)
     - -23.65 (-8.52 in shift)
   * - lane-core crossings
     - 560
     - -16.90
     - -29.36

Causes
------

Clock arrival at the partition pins does not reach the slack of paths inside
one clock. Flat, the late ``core_clk`` edge arrives at each copy's pin about
254 ps after the source at FF and ``lane_clk`` about 301 ps, against 0 ps
alone. Both ends of such a
path share that top tree, and the reconvergence credit returns the 5%
derate spread along it. At FF in func the worst internal endpoint's launch
clock moves by 211.7 ps, its capture clock by 247.8 ps, and the credit with
the hold time by 36.1 ps, which leaves 0.27 ps.

The lane-core crossings gain hold flat. Alone, ``lane_clk`` and ``core_clk``
enter on separate ports with no common point, so they get no credit. Flat,
``lane_clk`` is generated from ``core_clk`` at the top's root, and the path
up to the divider's branch is common. At ``cross_data[13]$_DFF_P_/SI`` (FF,
func) alone and in ``u_lane3``:

::

              0.00  784.26   clock reconvergence pessimism
            346.49   slack (MET)

            -13.83 1018.77   clock reconvergence pessimism
            363.39   slack (MET)

The partition input ports gain hold flat because the alone budget (a
minimum input delay of 0 from the mean register arrival) is a bound, and the
top's real drivers and wires arrive later than it.

The input slew of the clock pins differs, 19.2 ps at ``core_clk`` alone from
the driving cell model against 5.0 to 6.8 ps flat at FF. It changes the
delay of the partition's first clock buffer, which every path inside one
clock shares. Alone at TT with a ``BUFx16f`` driving cell (8.6 ps at the
pin), the slack of ``term_re[1][22]$_DFFE_PP_/D`` and ``clockgate$_87/ENA``
moved by less than 0.001 ps.

The derates are the same 5% on both sides, and the part they add on the
top's tree is credited as above.

What remains is in the library hold time. At the worst endpoints the pin
slews, the delays below the common point and the credit are identical on
both sides, but the flat run looks the constraint up at other slews. At
``term_re[1][22]$_DFFE_PP_/D`` (TT, func) it takes the data pin's late slew
(35.7 ps, 3.42 ps hold) where the partition alone takes its early slew
(29.5 ps, 2.92 ps). At ``clockgate$_87/ENA`` it takes the clock pin's early
slew (24.7 ps, -24.19 ps) instead of its late one (31.1 ps, -25.76 ps). The
layout plays no part in this. The abstract's SPEF against the exported one,
the macro libraries, hierarchical linking, a clock source latency of 250 ps
and the driving cell were each tried on the partition alone, and none
changed its hold time.

Margin
------

The largest deficit is 0.92 ps at FF and 1.58 ps at TT, so the margin
derived from them is 2 ps. Nothing is added. The deficit is largest at
endpoints with 90 ps or more of hold, and at the endpoints that the repair
works on (under 15 ps alone) flat timing reads at most 0.06 ps less. SS reads
up to 2.31 ps less, but no endpoint has less than 26.0 ps of hold there, so
SS never sets the repair.

The margin has to cover only the paths that start inside the partition.
Paths from the partition's input ports are set by the top's port budget and
repaired at the top, and flat timing can read them either way. On run 37's
layouts, with the partition repaired to 2 ps and its chains ordered by
clock leaf, the largest deficit inside the partition was 0.96 ps at FF and
1.54 ps at TT, while the lane bus inputs in shift read up to 10.5 ps less
flat (``u_lane3/capture_data[31]/D``, 46.0 ps flat). ``make hold-margin``
repeats this comparison on every build and fails if a deficit inside the
partition exceeds ``hold_margin``, unless a listed miss bounds it (Listed
misses).

Listed misses
-------------

``flow/lane/hold_margin_misses.txt`` lists the endpoints whose loss exceeds
the margin and is not yet met, one line each for a corner, a mode and an
endpoint pattern, with the largest loss in ps and the reason.
``scripts/partition_hold_delta.py --listed`` passes an endpoint over the
margin only under such a line whose figure bounds its loss, fails on any
other endpoint over the margin, and fails on a line that covers no endpoint
over the margin any more. The script's test gives it an unlisted corner, an
unlisted endpoint, a loss above the listed figure, a stale line, a line
without a reason and a missing file, and each fails.

On release 1.5's layouts (run 66) one miss is listed. At FF in shift the 272
paths from the ``capture_*`` registers (``lane_clk``) to the ``cross_*``
registers (``core_clk``) of ``u_lane0`` to ``u_lane3`` lose 2.26 to 2.66 ps
flat, the most at ``u_lane3/cross_data[0]$_DFF_P_/D`` (21.76 ps alone, 19.10
ps flat). Launch moves by 246.4 ps and capture by 249.0 ps from alone to
flat: in shift both of the partition's clock pins take ``scan_clk``, through
the top's lane and core trees, and the partition's shift constraints put
both pins at 0 ps. In the functional mode the same paths are lane-core
crossings and gain hold flat, as under Causes. The least flat hold of the
272 endpoints is 10.27 ps. TT in shift and both corners in func stay within
the margin (largest 1.54 ps). The miss also stands in ``signoff/pending``
under ``partition_hold_delta``.

Not checked
-----------

- The sign-off command's own timing and parasitics. The flat reading here is
  the project's measurement setup.
- The flat run reads the one exported partition SPEF at every corner. The
  abstract stage's corner files differ from it only in the last digit of 72
  values, and the two TT endpoints named under Causes gave the same slack
  alone with either.
- Reading the partition's SPEF into each copy warns that two entries are
  summed for one top net on a partition port (``_023687_`` in
  ``u_lane0`` and one in each other copy). This was not followed up. It
  touches a top net outside the endpoints compared.
- Why the flat run looks up hold constraints at other slews was not found
  inside the timer.
