Delivered constraints
=====================

Each level's hand-off folder holds one SDC file for each mode and corner,
``LEVEL_MODE_CORNER.sdc`` with the modes ``func`` and ``shift`` and the
corners ``ss``, ``tt`` and ``ff`` (for example ``creekbed_func_ff.sdc``). They
are the constraints that the level was signed off with, written for the routed layout so that any timer
that reads SDC can load them with the folder's netlist, SPEF and timing views.
They need no Tcl beyond SDC and no procedure of the project's own. Times are
in picoseconds and loads in femtofarads (``set_units``), as in the cell
library.

``make handoff`` writes them with ``scripts/handoff_sdc.py`` from
``constraints/LEVEL_MODE.sdc``. The flow's files compute some values on the
design as they are read. The delivered files carry the values that those
computations gave on the routed netlist and its extracted wires, and keep
every comment of the flow's files, so each exception still carries its reason
on the lines above it.

Contents
--------

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - file
     - clocks
     - constraints
   * - ``lane_func_*.sdc``
     - ``core_clk``, ``lane_clk``
     - uncertainties, case analysis on ``scan_mode`` and ``scan_en``, 5%
       derates, port drivers and loads, budgets of the lane bus, the weight
       bus, the beam outputs and the scan ports, a false path to
       ``scan_out``, and the bound on both resets
   * - ``lane_shift_*.sdc``
     - ``scan_clk`` on both clock ports
     - case analysis for shift, derates, drivers and loads, 3 ns budgets on
       every data port
   * - ``creekbed_func_*.sdc``
     - ``core_clk``, ``eth_clk``, generated ``lane_clk`` and ``fe_lane_clk``
     - uncertainties, case analysis on the test pins, derates (10% on the
       memories), drivers and loads, budgets of the lane buses, the Ethernet
       streams, slot timing and the scan ports, and the bounds on resets,
       synchronizers, lockup latches, the configuration FIFO, the release
       descriptors and the packet buffer's row links
   * - ``creekbed_shift_*.sdc``
     - ``scan_clk``
     - case analysis for shift, derates, drivers and loads, 3 ns budgets on
       every data port, and the crossing and reset bounds of shift

Port budgets count from the clock's mean arrival at the level's registers, not
from the clock pin. Every ``set_input_delay`` and ``set_output_delay`` that
the flow gives against that arrival names a reference pin: the clock pin of
the register whose arrival is nearest the mean.
``set_propagated_clock [all_clocks]`` comes before these budgets, because the
reference pin's arrival is taken from the routed clock tree.

The first comment lines of each file give its reference pins and how far each
lies from the mean arrival at its corner.

The register nearest the mean differs between corners. On the partition, the
``lane_clk`` register chosen at SS lies 1.6 ps from the mean at FF, and in the
top's shift mode no single ``scan_clk`` register lies within 6 ps of the mean
at both SS and FF. One file for all corners would therefore move some port
budgets by several picoseconds against the constraints that sign-off timed,
which resolves the pins at each corner in a session of its own. Each delivered
file is resolved in the same way, with its corner loaded alone, and the chip
loads the file of each corner with that corner's timing views.

Collections
-----------

Ports are named as in the netlist, with bus wildcards. Exceptions name leaf
pins and cells of the flat routed netlist, whose instance names keep the RTL
hierarchy with dots (``u_config_fifo.entries*``). At the top, the partitions
are the cells ``u_lane0`` to ``u_lane7``, so ``u_lane*/scan_out[*]`` and
``u_lane*/core_rst_n`` are pins of those cells. The lane clock's root is the
output pin of the root multiplexer's last cell, which the flow finds by its
net and the delivered file names directly. A timer that reads the partitions
as netlists rather than timing views sees these pins as hierarchical pins,
which SDC allows in ``-through`` and ``-to``.

Integration
-----------

The chip's constraints include the top's functional file, or the parts of it
below, at the level where the top is instantiated.

The Liberty views of a level describe its ports only. They hold no generated
clocks, and they leave out every exception given with ``-through`` or
``-to``, which they time as ordinary paths. The integrator therefore applies
these constraints on the chip.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - constraint
     - how it is applied
   * - ``lane_clk``
     - ``create_generated_clock -divide_by 3`` from ``core_clk`` at the root
       multiplexer's output pin inside the top, as in ``creekbed_func_*.sdc``,
       when the top is read as a netlist. With the top's timing view, the
       lane registers are inside the model and need no clock of their own.
   * - ``fe_lane_clk``
     - ``create_generated_clock -divide_by 1 -master_clock lane_clk`` on the
       top's ``fe_lane_clk`` port (or ``-divide_by 3`` from ``core_clk``
       where the view is used). The lane buses count their 920 ps from this
       clock at the pin (Integration notes, Lane buses).
   * - partition scan outputs
     - the 678 ps bound and no hold check through ``u_lane*/scan_out[*]``
   * - partition resets
     - the 678 ps bound from ``core_rst_n`` to ``u_lane*/core_rst_n`` and
       ``u_lane*/lane_rst_n``
   * - synchronizers
     - the 678 ps bound and no hold check to ``*_sync.meta*/D``
   * - FIFO and release reads in shift
     - the bounds from the FIFO entries, release descriptors and row links to
       the named read pins

Exceptions given with ``-from`` alone, such as those of the resets and the
lockup latches, end inside the level, and its view already leaves them out of
its arcs.

Check
-----

``scripts/check_handoff_sdc.py`` loads each delivered file into a fresh
OpenSTA session without the sign-off command's SDC procedures, on the level's hand-off netlist
and SPEF, at the file's own corner alone. It loads the flow's file the same
way in a session of its own, with the clock tree marked as built. It
then compares the two.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - compared
     - fails when
   * - clocks
     - a clock is missing on either side
   * - worst setup and hold slack for each capture clock
     - they differ by more than 1 ps
   * - worst setup and hold slack from each input port and to each output
       port
     - they differ by more than 1 ps, or only one side times the port
   * - unconstrained endpoints
     - the counts differ
   * - reading the delivered file
     - any warning or error

The check also fails on a command that is not SDC, a Tcl variable,
``source`` or ``at_mean_arrival``, on a missing file, and on a session that
crashes, times out or leaves its report unfinished.
``tests/flow/test_handoff_sdc.py`` shows it failing on altered copies of the
partition's functional file, among them an input delay moved by 5 ps and a
reference pin dropped.
