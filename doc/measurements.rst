Measurements
============

The sign-off command leaves several targets of the specification unmeasured.
These include flat timing across the two levels, insertion delay from the top's
clock pin, skew per level and across the block, hold-buffer area and SLVT
share. The project measures them with its own scripts in ``scripts/``. Each
script runs in one invocation of the layout tool with one corner's Liberty
loaded, so that no corner borrows another's delays. It prints a table, writes
it to ``MEASURE_REPORT`` when that is set, and exits 0 when every limit is met,
1 when a limit is missed and 2 when it cannot run. A missing file, an unknown
clock, mode or partition, and an unreadable limit all give 2. A run that
cannot measure never passes.

Inputs
------

A script reads one of two kinds of design. A level is its own database
(``MEASURE_DB``, an ``.odb``, or a DEF read with ``LEF_FILES`` and
``MACRO_LEF_FILES``), timed with ``MEASURE_SPEF`` when that is given and with
parasitics estimated from the placement otherwise. The top has abstracts of
the partitions at this level, so it is measured flat. Here ``MEASURE_NETLISTS``
names the top's and the partition's netlists and ``MEASURE_TOP`` the top
module. ``MEASURE_SPEF`` is the top's parasitics, and ``MEASURE_BLOCK_SPEF``
is read into every instance of ``MEASURE_BLOCK`` with ``read_spef -path``.

.. list-table::
   :header-rows: 1

   * - variable
     - meaning
   * - ``LIB_FILES``, ``MACRO_LIB_FILES``
     - Liberty of one corner, standard cells and macros
   * - ``MEASURE_SDC``
     - constraints of one mode
   * - ``MEASURE_CORNER``, ``MEASURE_MODE``
     - labels of the corner (SS, TT, FF) and mode (func, shift)
   * - ``MEASURE_PARASITICS``
     - how the flat SPEF files were made, printed with the results

Until the routed SPEF files exist, ``measure_export.tcl`` writes each level's
netlist and a SPEF estimated from its placement. No constraints are loaded
while it estimates, because the estimate leaves out ideal clock nets and nets
held constant by case analysis, which the other mode needs. Every result
states which parasitics it rests on.

Scripts
-------

.. list-table::
   :header-rows: 1

   * - script
     - measures
     - limit
   * - ``measure_clock_tree.tcl``
     - earliest and latest arrival at register clock pins, and skew, per clock
       and partition copy
     - insertion 646 ps (core_clk) and 765 ps (lane_clk), skew 60 ps in a
       partition and 120 ps across the block
   * - ``measure_hold.tcl``
     - hold-buffer area per level, worst hold slack by path class
     - hold buffers under 7% of the standard-cell area, no negative slack
   * - ``measure_vt.tcl``
     - share of SLVT cells
     - at most 25%
   * - ``measure_clock_slew.tcl``
     - slew in the clock network
     - the SDC's ``set_max_transition -clock_path``, if any
   * - ``measure_flat_timing.tcl``
     - setup and hold WNS and TNS per clock, flat
     - no negative slack

Arrivals are those of the rising clock edge, late and early with the
constraints' derates. Skew is the spread of the late arrivals over the
register clock pins of one clock, so the derate does not count as skew.
Arrivals are counted from the top's clock port in a flat run (block scope) and
from the partition's own clock pins on its own database (partition scope). The
insertion limits are checked in block scope only. lane_clk is a clock
generated at the root multiplexer, so its arrivals include the core tree and
the divider up to that point. Macro clock pins are listed apart and have no
limit, because the macros are clocked early on purpose. Registers that a
generated clock is taken from, and the registers that feed only those (the
divide-by-3 counter), are listed apart as generators and take no part in the
skew either. They exchange data with no other register, and the sign-off
command's own arrival figures leave dividers out in the same way.

The hold fix of the routed top (``flow/creekbed/eco.tcl``) and the repair at
the clock tree may use the kit's delay cells, which the netlist otherwise
bars. Their instances are named ``hold`` too and count with the hold buffers.

Hold buffers are the cells that the hold repair inserts. It names them
``hold`` followed by a number, which no other step uses. Their area is taken
against all standard cells of the level, with taps, fill, macros and
partitions left out. The path classes are:

- lane to core and core to lane, the paths between lane_clk and core_clk
  registers
- macro inputs, the paths that end at a ``fakeram`` or ``fakeregfile`` pin
- scan, the paths to scan inputs (``SI``) in the functional mode, and every
  path in the shift mode

A further line gives the worst hold path of the mode over all classes. In the
functional mode each hold buffer of the level is also classed by the
endpoints that its fan-out reaches: a register data pin whose fan-in starts on
the other of lane_clk and core_clk is a crossing, a memory pin a macro input,
and a scan input, a lockup latch input or a ``scan_out`` port is scan. Every
other endpoint is other. A buffer that reaches several classes is counted
once, in the first of crossings, macro inputs, scan and other, so the rows add
up to the level's total. The classes follow the netlist, so a path under a
false path still classes its buffers. ``make hold-table`` writes Hold by path class
from these reports with ``scripts/hold_table.py``. The SLVT share counts the cells whose master ends in ``_SL`` over all
standard cells, taps and fill excluded.

The constraints set no slew limit on clock paths. The clock-slew script then
says so, and prints the worst slew at a register clock pin against the sign-off
command's own 60 ps only for information, since that command judges it at the
typical corner. Where a ``set_max_transition -clock_path`` is present, every
pin of the clock network (buffers, gates, multiplexers and register clock
pins) is held to it at every corner and mode.

Runs
----

Every corner (SS, TT and FF) and both modes are measured, one invocation each,
flat timing included. A partition is measured on its own database with its
own extracted wires, where the flat timing script gives its worst setup and
hold per clock, and the top flat with all eight partition copies. Each script has a test in
``tests/flow/`` that runs it on a placed database and on inputs that must
fail: clocks without a tree, a 20 ps clock-path slew limit, a DEF with every
logic cell made SLVT, an unknown partition, and missing files.
