Integration notes
=================

Creekbed-UPA is a hard macro of 512 x 320 um in ASAP7 that combines the
uplink beams of sixteen antennas and sends them as eCPRI IQ-data messages. A
64T64R radio unit uses four of them. Its ports are listed in Interface, and
its architecture and budgets in Specification. These notes give what the
chip must provide around it. Their figures come from the release run of
release 1.5 (run 66, commit ``25dc214``).

Pins
----

Every signal pin lies on the block's edge, on M5 at the north and south edges
and on M4 at the east edge. The supplies enter from above on M9 (see Power).
Positions are pin centres in um from the block's lower-left corner, in the
finished layout of the release run.

.. list-table::
   :header-rows: 1
   :widths: 34 10 56

   * - pins
     - edge
     - position
   * - ``laneN_data[63:0]``, ``laneN_valid``, ``laneN_first``, ``laneN_last``, ``laneN_slot``
     - south
     - lane n from x = 19.8 + 55.872 n to 38.9 + 55.872 n, lane 0 at the west end, each lane under its own partition
   * - ``fe_lane_clk``
     - south
     - x = 226.2, between lanes 3 and 4
   * - ``eth_tx_tdata[511:0]``
     - east
     - y = 162.0 to 227.4
   * - ``eth_tx_tkeep[63:0]``, ``eth_tx_tlast``, ``eth_tx_tvalid``, ``eth_tx_tready``
     - east
     - y = 281.5 to 293.0
   * - ``eth_clk``
     - east
     - y = 160.0
   * - ``eth_rx_tdata[63:0]``, ``eth_rx_tkeep[7:0]``, ``eth_rx_tlast``, ``eth_rx_tvalid``, ``eth_rx_tuser``
     - east
     - y = 150.9 to 158.0
   * - ``core_clk``, ``scan_clk``
     - north
     - x = 506.0 and 500.0, at the northeast corner
   * - ``slot_sync``, ``slot_frame_id[7:0]``, ``slot_subframe_id[3:0]``, ``slot_slot_id[5:0]``, ``slot_tx_window``
     - north
     - x = 439.3 to 447.2
   * - ``core_rst_n``, ``eth_rst_n``
     - north
     - x = 226.9 and 433.9
   * - ``scan_in[7:0]``
     - north
     - ``scan_in[n]`` at x = 11.0 + 55.872 n, above partition n
   * - ``scan_out[7:0]``, ``scan_en``, ``scan_mode``
     - north
     - x = 255.0 to 257.6, 206.7 and 331.0

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 18 24 42

   * - pin
     - frequency
     - source and place
     - notes
   * - ``core_clk``
     - 1474.56 MHz
     - SoC PLL, northeast corner
     - ``fe_lane_clk`` is derived from it
   * - ``eth_clk``
     - 322.265625 MHz
     - MAC, east edge
     - asynchronous to ``core_clk``, and must run during and after either reset
   * - ``scan_clk``
     - 100 MHz
     - tester, northeast corner
     - used only while ``scan_mode`` is 1
   * - ``fe_lane_clk`` (output)
     - 491.52 MHz
     - south edge, between lanes 3 and 4
     - ``core_clk`` divided by 3, high for one ``core_clk`` period in three, only its rising edge is specified. It stops low at the third ``core_clk`` edge after ``core_rst_n`` asserts, after a whole pulse, and stays low until the release (Interface, Resets)

The specification limits the insertion delay from the ``core_clk`` pin to 646
ps at the core registers and 765 ps at the lane registers. The release run
measured the latest arrival at any register clock pin, on the extracted wires
of both levels timed flat, for each clock port and corner. ``eth_clk`` drives
only the east strip of the block.

.. list-table::
   :header-rows: 1

   * - clock port
     - registers
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``core_clk``
     - core registers, top and partitions
     - 603.3
     - 452.4
     - 369.7
   * - ``core_clk``
     - lane registers (``lane_clk``)
     - 658.9
     - 499.3
     - 410.0
   * - ``eth_clk``
     - eth registers
     - 332.6
     - 250.3
     - 205.7

The skew between related registers is at most 61.9 ps across the block and
13.3 ps within a partition at SS. The divider that makes ``lane_clk`` and
``fe_lane_clk`` sits at the clock root, and ``fe_lane_clk`` reaches its pin
through the lane trunk, so its edge at the pin follows the ``core_clk`` edge at
the pin by the trunk's delay. The chip times the lane buses against
``fe_lane_clk`` at the pin, which removes that delay from its budget.

Resets
------

``core_rst_n`` resets the core and lane domains, and ``eth_rst_n`` the
``eth_clk`` domain. Both are active low, asserted asynchronously, and
synchronized inside the block on release. Either can be asserted alone, and
they can be released in either order. Each must be held for at least 16
``eth_clk`` cycles (49.6 ns), with ``eth_clk`` running, because the handshakes
between the domains complete on it. ``scan_mode`` at 1 holds both off.

After ``core_rst_n`` is released, the block sends nothing until the
transmitter has finished any frame that it had started and reported idle. An
``eth_rst_n`` that asserts during a frame drops ``eth_tx_tvalid`` at the next
``eth_clk`` edge and cuts the frame short, so the MAC's transmit side should
be reset with it. After ``eth_rst_n`` is released, the messages that were
waiting have been discarded, and their sequence numbers show a gap. A core
reset clears the configuration, which must then be written again. An
``eth_clk`` reset loses only the configuration messages that had not yet been
applied.

A start from power-up takes these steps:

#. Start ``core_clk`` and ``eth_clk`` with both resets asserted and
   ``scan_mode``, ``scan_en`` and ``slot_tx_window`` at 0.
#. Hold both resets for at least 16 ``eth_clk`` cycles, then release them in
   either order. The block extends each reset internally until the handshakes
   between the domains are complete, so a transfer offered early is ignored,
   not corrupted.
#. Send the configuration on the receive stream (weights, commit, eAxC IDs,
   section IDs from release 1.2, MAC addresses, VLAN tag, blocks per symbol,
   enable), as Interface, Register map gives it.
#. Give ``slot_sync`` ahead of the first lane word with ``laneN_slot``, in the
   order of the section Slot timing, and open ``slot_tx_window`` in each
   transmission window.

Lane buses
----------

Each lane bus (``laneN_data[63:0]``, ``laneN_valid``, ``laneN_first``,
``laneN_last``, ``laneN_slot``) is sampled on the rising edge of
``fe_lane_clk`` as seen at the block's pins. The front end launches on
``fe_lane_clk``, and its data must be valid no later than 920 ps after an edge
at the pin and must stay valid up to the next edge at the pin (0 ps hold).
The flight time of ``fe_lane_clk`` to the front end and of the data back is
the chip's budget. Lane 0's pins are at the west end of the south edge,
and each lane's 68 pins lie under its partition.

Ethernet streams
----------------

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - stream
     - budget on ``eth_clk``
     - rate
   * - transmit, ``eth_tx_*``, 512 bits
     - 1,550 ps output delay, ``eth_tx_tready`` with 1,550 ps input delay
     - 39.3 Gb/s of frames sustained (39.6 Gb/s with the VLAN tag), 2,176 beats in 26.66 us
   * - receive, ``eth_rx_*``, 64 bits
     - 1,240 ps input delay
     - as the MAC delivers, never stalled

The MAC and the transmission window together must keep to the joint limit
in Interface, Transmit limit: at 273 blocks per symbol, 144 open ``eth_clk``
cycles in every interval of 2,304 core cycles. Each frame is eight beats, sent without gaps once started, and
``eth_tx_tvalid`` never falls inside a frame. Frames carry no FCS, which the
MAC adds. After the transmission window opens, up to 128 beats wait to be
sent, and the MAC should take them at full rate. The receive stream carries
configuration only, and the MAC must pass to it only this block's frames,
since the destination address is not checked.

Slot timing
-----------

``slot_sync``, ``slot_frame_id[7:0]``, ``slot_subframe_id[3:0]``,
``slot_slot_id[5:0]`` and ``slot_tx_window`` are inputs on ``core_clk`` with a
270 ps input delay, on the north edge. ``slot_sync`` is a one-cycle pulse that
presents the IDs of the next slot. It must come before the first lane word
that carries that slot's ``slot`` marker, and the next pulse must come at
least 64 core cycles after the last lane has delivered that marker, as
Interface, Segmentation states. Each combined slot takes the IDs of the latest
pulse. ``slot_tx_window`` is bound together with ``eth_tx_tready`` by the
transmit limit above. With ``eth_tx_tready`` always high, the window may be
low for up to 1.116 us in any interval of 2,304 core cycles.

Scan
----

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - pin
     - use
   * - ``scan_mode``
     - static, 1 selects ``scan_clk`` on all clock trees and holds the resets off
   * - ``scan_en``
     - 1 shifts the chains
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - eight chains, one for each partition
   * - ``scan_clk``
     - 100 MHz, shift only

Chain n enters at ``scan_in[n]``, runs through the four chains of partition n
in series and then through 3,085 of the top's own flops (chains 2 to 7:
3,084) to ``scan_out[n]``. Chains 0 and 1 are 7,924 long and chains 2 to 7
7,923, as the chain report of release 1.5 gives them. The chains
invert, since the kit's scan flop has only an inverted output, so a bit comes
out of a chain of odd length inverted. ``scan_out`` is 0 while ``scan_en`` is
0. A lockup latch that opens on the falling edge follows the last flop of a
clock tree wherever the next flop is on another tree: five in each partition,
one of which ends each partition chain, and one at the top. The 27 flops with
an asynchronous set or reset (reset synchronizers, the clock divider and the
synchronizer that stops it, the two-flop synchronizers) are on no chain. Runs, Scan chains stitched by
location gives the order.

Shift is timed at 100 MHz at SS, TT and FF. Capture cycles with ``scan_en`` at
0 and ``scan_mode`` at 1 run on ``scan_clk`` but are not signed off. The scan
shift simulation drives all chains of both levels through their placed
netlists and finds each chain's length exactly.

Power
-----

The block runs from one supply at 0.7 V typical, and its setup timing is
closed at the slow corner of 0.63 V. It draws about 450 mW at the typical
corner on the sign-off workload (2.7 W/mm2), of which the partitions take
about 160 mW and the memories about 145 mW.

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - power each, as sign-off counts it
     - total
   * - ``fakeram_256x128``
     - 16
     - 4.1 mW
     - 66 mW
   * - ``fakeregfile_128x64``
     - 16
     - 5.0 mW (2 mW and its timing view's own 3 mW)
     - 79 mW

The chip feeds each rail from bumps with 16 um pads on a 50 um pitch in both
directions, the rails staggered by 25 um in x and y. Coordinates are bump
centres from the block's lower-left corner.

.. list-table::
   :header-rows: 1

   * - rail
     - bumps
     - centres in x (um)
     - centres in y (um)
   * - VDD
     - 60
     - 18.5 to 468.5, every 50
     - 35 to 285, every 50
   * - VSS
     - 70
     - 43.5 to 493.5, every 50
     - 10 to 310, every 50

The pads land on the block's M9 straps, which are 2.0 um wide and repeat every
10 um for each net. The static drop within the block is limited to 3% of the
supply, with the bumps as ideal sources. Since the drops of the two levels
add, the limit is shared as 1% in each partition and 2% at the top. The
release run's sign-off gave 0.52% in the partition (at its own 19.6 mW) and
1.70% at the top (460 mW), in which the partitions count at that power. The package
and the chip's own grid above M9 come on top.

The memories have no power model of their own. The drop analysis takes 4 mW
for each ``fakeram_256x128`` and 2 mW for each ``fakeregfile_128x64``, as the
specification gives, and the power figure above adds the timing views' own
internal power.

Hold
----

Hold is met in both modes at SS, TT and FF at both levels, in both directions
of the lane-core crossings. Hold by path class gives, for each level, the hold
cells by path class (lane-core crossings, macro inputs, scan) with their area
and share of the level's cell area, and the worst hold slack of each class at
each corner and mode, from the release run. The hold cells take 1.98% of
the top's standard-cell area and 0.53% of a partition's, against the
specification's 7% at each level, which leaves room for later ECOs. Most of
the top's are on the lane bus and ``eth_rx`` inputs in shift and on the
packet buffer's write inputs (Runs, Hold cell recovery).

Estimates
---------

The two memories have a typical-corner Liberty view only, which every corner
uses, derated by 10% early and late, and they have no layout. These figures
therefore rest on that view and are estimates:

* setup and hold slack at SS and FF on paths into and out of the alignment
  buffers and the packet buffer, and the macro-input class of the hold table
  at SS and FF;
* the ``core_clk`` and ``eth_clk`` insertion delay to the memories' clock pins
  at SS and FF;
* the block's power and the memories' share of the static drop, which take 4
  mW for each ``fakeram_256x128`` and 2 mW for each ``fakeregfile_128x64``
  with the timing views' internal power;
* the memories' area and the GDS, where they stay empty cells.

Checks
------

The design's sign-off is the installed ``signoff`` command, run on each
level with ``signoff/lane.toml`` and ``signoff/creekbed.toml``. Its checks at
both levels cover the testbench on RTL and on both netlists, line and branch
coverage, mutants, equivalence of the synthesized netlist, the RTL rules,
clock-domain crossings, setup and hold in both modes at SS, TT and FF with
extracted parasitics and 5% OCV, port budgets and skew at port registers,
slew, capacitance and fanout, the SDC and its exceptions, placement, routing,
the power grid, power and static IR drop, DRC and LVS, and the goals of the
locked limits. It found no antenna rules in the kit.

The command's comparison of the top's RTL with its synthesized netlist passes
with the note "not a full proof: 16 of 67397 compare points rest on 20000
random cycles". The 16 points are the ``group_carry`` registers of the
combiner tree (``u_beam_combine.u_tree``), which it compared in 64 random runs
of 20,000 cycles without a difference instead of proving them. The project's
own proof (``check-equiv``) covers them as far as they reach a port or a
macro pin: its RTL job proves the synthesized netlist equal to the RTL at
every output and macro input from reset, with registers free, ``scan_en`` and
``scan_mode`` held at 0 and the RTL's undefined values taken as don't-care
(Tools, Equivalence). A difference confined to those registers
that never reached a port would pass both checks.

The project's own scripts measure what the command does not:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - check
     - make target
   * - flat timing of both levels at SS, TT and FF in both modes
     - ``measure-creekbed``
   * - insertion delay from the clock pins, skew within a partition and across the block
     - ``measure-lane``, ``measure-creekbed``
   * - hold-cell area and worst hold slack by path class
     - ``measure-lane``, ``measure-creekbed``, ``hold-table``
   * - the partition's hold timed alone against the same endpoints timed flat, held to its repair margin
     - ``hold-margin``
   * - SLVT share, clock slew at every clock pin
     - ``measure-lane``, ``measure-creekbed``
   * - scan shift through every chain of the final netlists, four-state simulation after reset
     - ``check-scan``
   * - utilization, channels, keep-outs, pin sides, macro orientation, routing layers
     - ``check-floorplan``, ``check-layout``
   * - equivalence of both levels from RTL to the routed netlist
     - ``check-equiv``
   * - bump feed points against the grid
     - ``check-bumps``
   * - hand-off folder, stand-alone constraints
     - ``handoff``

Hand-off views
--------------

``make handoff`` gathers the views of each level from its finished layout into
``build/handoff/lane/`` and ``build/handoff/creekbed/``. Each folder also
holds ``manifest.txt``, which lists every file with its size in bytes and its
SHA-256 sum. The target then checks each folder with
``scripts/check_handoff.py``. Every file must be present, non-empty and as
the manifest lists it. The LEF macro must carry the level's name and the size
of the layout's die, and the LEF, the Liberty cells and the netlist must have
the same signal pins. The three timing views must differ, with the nominal
voltage rising and the clock-to-output of one output arc falling from SS to
FF. The database must equal the finished layout's, and every SDC file must
be plain SDC, without a ``source``, a procedure of the flow or a Tcl variable.
Each SDC file is also timed against the flow's constraints at its corner, as
Delivered constraints describes.

The chip receives the top's folder. Its GDS contains the partitions' layout,
but its netlist instantiates ``lane`` as a cell, so a gate-level simulation
also needs ``lane.v`` from the partition's folder.

.. list-table::
   :header-rows: 1
   :widths: 14 28 58

   * - view
     - file
     - how it is made
   * - layout
     - ``LEVEL.gds``
     - the finish stage's DEF streamed by KLayout, with the kit's cell layouts
       and, at the top, the partition's GDS
   * - abstract
     - ``LEVEL.lef``
     - written from the finished layout in the SS run of the timing views,
       with the pins and every layer in use blocked over the die
   * - timing
     - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - a timing model of the functional mode, each corner in a run of the
       layout tool of its own, on the finished layout with its extracted
       wires and the functional SDC without its ``set_driving_cell`` lines.
       The top's runs read each partition's view of the same corner.
   * - netlist
     - ``LEVEL.v``
     - written at the finish stage, without tap and fill cells
   * - parasitics
     - ``LEVEL.spef``
     - extracted from the finished layout in the SS run of the timing views,
       one file for every corner
   * - database
     - ``LEVEL.odb``
     - the finished layout of the level, as the layout tool that wrote it
       reads it
   * - constraints
     - ``LEVEL_MODE_CORNER.sdc``
     - the constraints of each mode (``func``, ``shift``) for each corner
       (``ss``, ``tt``, ``ff``), with the port budgets' reference pins
       resolved on the routed layout (Delivered constraints)

The kit has a single extraction rule set, so the SPEF and all three timing
views rest on the same wires. The memories have a typical Liberty view only,
which the top uses at every corner, so the top's SS and FF views are
estimates on paths through them. The memories also have no layout, and stay
empty cells in the GDS. Path exceptions given with ``-through`` or ``-to`` are
left out of the timing views, which time those paths as ordinary ones. A
timing model holds no generated clocks, so the top's views have no arc from
``core_clk`` to ``fe_lane_clk`` and check the lane bus inputs against
``core_clk``. The chip must time the lane buses as the section Lane buses
describes, and apply the generated clocks and the exceptions that the views
cannot carry as Delivered constraints, Integration, lists.

CCS and noise models, power tables, antenna data in the LEF, timing views of
the shift mode and IBIS models (the block has no pads) are not delivered. The
views come from the routed databases that passed sign-off at both levels.

Section IDs
-----------

From release 1.2 each stream has a register ``SECTION_ID[s]`` at 0x0100 +
4s, whose 12 bits fill the section ID of every IQ-data message of stream s
(Interface, Register map and IQ-data messages). Release 1.1 sends section ID
0, so a receiver that matches the user plane against the control plane accepts
its messages only where the control plane has numbered the section 0.

The controller must write into ``SECTION_ID[s]`` the section ID that the
control plane has given the eAxC in ``EAXC_ID[s]``, before the first message of
that stream that must carry it. All sixteen can be written by one
configuration message of 64 bytes at 0x0100. A write reaches only the messages
that open after it has been applied (Interface, Configuration messages, gives
when that is), and a message keeps the ID that it opened with. Every message
of a stream carries the same section ID until the register is written again,
so the control plane must describe all the resource blocks that the block
sends on one eAxC in a symbol under that ID. A core reset clears the registers
to 0, and they are written again with the rest of the configuration.
