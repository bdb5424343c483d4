Shift-mode port paths
=====================

In shift both levels hold ``scan_en`` and ``scan_mode`` at 1 by case
analysis, and every flop of both levels runs on ``scan_clk``. Every scan flop
then takes ``SI``, so data presented at a functional input reaches no register
in this mode. The shift constraints nevertheless gave each data port a 0 ps
hold budget, and the hold repair padded those ports. This record finds, for
each port family, which check the timer applies in shift and whether shift
exercises it. It uses the routed databases of release 1.0 (run 28, commit
``6a5e701``), timed at FF in shift with the extracted wires: the partition
with its own SPEF, and the top with the sign-off parasitics and the
partition's FF timing view, as sign-off reads it.

The scan flop's hold checks
---------------------------

``SDFHx1`` to ``SDFHx4`` (``_ASAP7_75t_L``) carry three hold arcs at ``D``:
two conditioned on ``!SE * SI`` and ``!SE * !SI``, and one with no ``when``.
``SI`` has the same pattern with ``D * SE``, ``!D * SE`` and one
unconditioned arc. With ``SE`` at 1 the timer disables the two conditioned
``D`` arcs (``report_disabled_edges`` lists them, for example
``capture_data[0]$_DFF_P_ CLK D when: !SE*SI constant``), but the
unconditioned arc stays, so every ``D`` pin keeps a hold check in shift. The
case value reaches ``SE`` at every endpoint below, and ``SI`` carries the
chain at each.

At the top the partition is a timing view, written from the functional
constraints, so its lane bus pins carry the capture registers' functional
``D`` check into shift as a plain check against ``lane_clk``.

Families
--------

The endpoints are all those of the timed hold paths from (or, for outputs,
to) the family's ports at FF in shift. The netlist fan-out gives the same
sets.

.. list-table::
   :header-rows: 1
   :widths: 12 18 30 10 30

   * - level
     - family
     - endpoints in shift
     - worst slack (ps)
     - exercised in shift
   * - lane
     - lane bus inputs (68)
     - ``D`` of 68 scan flops: ``capture_data``, ``capture_first``, ``capture_last``, ``capture_slot``, ``capture_toggle``
     - 24.0
     - no, ``SE`` = 1 at every one
   * - lane
     - weight bus inputs (31)
     - ``D`` of 31 scan flops: ``u_weights.write_valid``, ``commit``, ``write_addr``, ``write_data``
     - 12.3
     - no, ``SE`` = 1 at every one
   * - lane
     - beam outputs (132)
     - output ports, launched by scan flops (``g_beam[*].u_beam.beam``, ``beam_valid`` and the flags)
     - 28.2
     - yes, shift clocks the launching flops
   * - top
     - ``lane*`` bus inputs (544)
     - the partitions' lane bus pins, whose views end on the capture registers' ``D``
     - 31.3
     - no, as in the partition
   * - top
     - ``eth_rx_*`` inputs (75)
     - ``D`` of 75 scan flops: ``u_rma_parser.pin_*``
     - 19.6
     - no, ``SE`` = 1 at every one
   * - top
     - ``eth_tx_tready`` (1)
     - ``D`` of 1,101 scan flops in ``u_message_path.u_eth_tx``, where it is merged into their enables
     - 18.2
     - no, ``SE`` = 1 at every one
   * - top
     - ``eth_tx_*`` outputs (578)
     - output ports, launched by scan flops in ``u_message_path.u_eth_tx``
     - 91.9
     - yes, shift clocks the launching flops
   * - top
     - ``slot_*`` inputs (20)
     - ``D`` of 20 scan flops: ``u_slot_inputs.*``
     - 30.3
     - no, ``SE`` = 1 at every one

The scan inputs (``SI`` and the partitions' ``scan_in`` pins) and the scan
outputs are real and keep their checks. The partitions' beam outputs reach
1,066 ``D`` pins of scan flops at the top (the alignment entries and three
``u_config_regs`` flags). These are deselected too, but no hold buffer serves
them.

A typical path, the top's ``lane0_data[0]`` at FF in shift, shows three delay
cells in front of a partition pin whose required time is the view's
functional check::

   0.7  285.4 ^ lane0_data[0] (in)
  29.6  325.0 ^ hold36902/Y (HB4xp67_ASAP7_75t_L)
  30.4  355.4 ^ hold36903/Y (HB4xp67_ASAP7_75t_L)
  25.6  381.1 ^ hold36904/Y (HB3xp67_ASAP7_75t_L)
   0.1  381.2 ^ u_lane0/lane_data[0] (lane)
  13.4  307.3 ^ lane_trunk_branch_0_0_0/Y (BUFx16f_ASAP7_75t_L)
  28.1  343.6   library hold time
        37.6   slack (MET)

Exceptions tried
----------------

Each exception names the family's ports as the start and the deselected pins
as the end, and removes the hold check only. Setup keeps the 3 ns budget.
None of them is in the constraints (Sign-off, below).

In ``constraints/lane_shift.sdc``::

   set lane_entries [get_pins {capture_data*/D capture_first*/D capture_last*/D capture_slot*/D
     capture_toggle*/D}]
   set_false_path -hold -from [get_ports {lane_data[*] lane_valid lane_first lane_last lane_slot}] \
     -to $lane_entries
   set weight_entries [get_pins {u_weights.write_valid*/D u_weights.commit*/D u_weights.write_addr*/D
     u_weights.write_data*/D}]
   set_false_path -hold -from [get_ports {wgt_valid wgt_addr[*] wgt_data[*] wgt_commit}] \
     -to $weight_entries

In ``constraints/creekbed_shift.sdc``::

   set lane_pins [get_pins {u_lane*/lane_data[*] u_lane*/lane_valid u_lane*/lane_first
     u_lane*/lane_last u_lane*/lane_slot}]
   set_false_path -hold -from [get_ports {lane*_data[*] lane*_valid lane*_first lane*_last lane*_slot}] \
     -through $lane_pins
   set_false_path -hold -from [get_ports eth_rx_*] -to [get_pins u_rma_parser.pin_*/D]
   set_false_path -hold -from [get_ports eth_tx_tready] -to [get_pins u_message_path.u_eth_tx.*/D]
   set_false_path -hold -from [get_ports slot_*] -to [get_pins u_slot_inputs.*/D]

The lane bus exception at the top ends ``-through`` the partition pins, so
that it holds both with the timing views and in flat timing, where the path
goes on to the capture registers. With the exceptions read, the same reports
find no hold path from any of these families, and the scan inputs, scan
outputs, beam outputs and ``eth_tx`` outputs keep every path they had.

The exceptions rest on two facts. The first is structural: ``SE`` of every
endpoint is driven from ``scan_en``, which the timer confirms by propagating
the case value to each ``SE`` pin. The second is the test protocol, which
holds ``scan_en`` high through every shift cycle, and which the scan shift
simulation exercises: with the functional inputs held, a flop that took its
``D`` in shift would break its chain's pattern. The capture cycle, in which
``scan_en`` is low while ``scan_clk`` clocks, is not one of the two timed
modes, so the exceptions assume that the tester keeps the functional inputs
steady across each capture edge.

Sign-off
--------

The sign-off command's ``sdc`` and ``exceptions`` checks accept the
partition's exceptions, but its ``constrained`` check refuses them, because
it keeps a hold check on every port that is timed against a clock. The
lines were run on the release 1.0 partition with the sign-off command:

::

   signoff run signoff/lane.toml --only sdc -j 2 -D build=BUILD
   PASS  sdc          21 of 21 items passed, 272 s

   signoff run signoff/lane.toml --only constrained,exceptions -j 3 -D build=BUILD
   FAIL  constrained  18 of 19 items passed, 200 s
           fail port_hold: 99 ports are timed against a clock for setup, with hold cut
           (give an asynchronous one a set_max_delay): lane_data[0], lane_data[10],
           lane_data[11], lane_data[12], lane_data[13] and 94 more
   PASS  exceptions   3 of 3 items passed, 200 s

The exceptions are therefore not in the constraints, and the checks stay with
their cells. The same rule holds at the top, whose exceptions also cut hold
from clocked input ports. Taking the input delay off those ports in shift
would leave the D pins without a timed path, which the same check refuses.

Hold cells
----------

The cells below lie only on the family's input paths. A cell is counted as in
hand when its worst path through it keeps the margin without it, smallest
first, as in the hold buffer headroom record. In hand in func is what the
exception would leave removable, since the functional check then binds.

.. list-table::
   :header-rows: 1

   * - level and family
     - own cells
     - in hand, shift (0 / 10 ps)
     - in hand, func at FF (0 / 10 ps)
     - freed (0 / 10 ps)
   * - top, lane bus inputs
     - 1,641
     - 551 / 311
     - 1,641 / 1,641
     - 1,090 / 1,330
   * - top, ``eth_rx`` inputs
     - 424
     - 150 / 104
     - 349 / 288
     - 199 / 184
   * - top, ``eth_tx_tready``
     - 4
     - 1 / 0
     - 4 / 3
     - 3 / 3
   * - top, ``slot`` inputs
     - 52
     - 20 / 14
     - 13 / 0
     - none
   * - lane, lane bus inputs
     - 232
     - 110 / 91
     - 167 / 104
     - 57 / 13
   * - lane, weight bus inputs
     - 54
     - 28 / 1
     - 29 / 1
     - 1 / 0

At the top the lane bus cells keep 120.6 ps of functional hold at FF, 167.0
at TT and 246.9 at SS with all of them in place, so every one of the 1,641
(162.4 um2, 0.99% of the top's cell area) serves only the shift check. The
``eth_rx`` cells keep 349 in hand at every corner. In the partition the
functional check on the lane bus is nearly as tight as the shift one, so the
exception frees about 13 cells at the 10 ps repair margin. The ``eth_tx``
outputs keep their 1,524 cells, which are all in hand for another cause (the
clock tree stage's estimated wires, in the hold buffer headroom record).

Not checked
-----------

The freed counts are estimates from the routed layouts, not a rebuild with
the exceptions. The top was timed with the partition's views, not flat. The
sign-off checks were run on the partition's exceptions only, not on the
top's.
