Top whole sign-off run
======================

Run 39, release 1.1
-------------------

The release run of release 1.1 (Release run) ran this level's whole
sign-off from a clean checkout of commit ``a421c4a``, with ``--record``, in 109
minutes, on the layout whose hold cells were recovered at their causes
(Hold cell recovery)::

   SIGNOFF PASS creekbed: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup reads +13.9 ps at SS. Hold at FF reads +2.7 ps against +3.8 ps in
release 1.0, at SS +2.9 ps and at TT +5.5 ps, and the static drop 1.66%. The flow repairs the routed layout to 5 ps because sign-off's
extraction read the top's hold up to 3.7 ps worse than the flow's (run 34).
The mutants check leaves the same survivor, ``rtl/lane_weights.sv`` line 94.

Run 28, the release run
-----------------------

The release run (Release run) ran this level's whole sign-off from a
clean checkout of commit ``6a5e701``, with ``--record``::

   SIGNOFF PASS creekbed: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

It took 100 minutes, and its figures equal those of run 26 below, since the
layout is the same. The mutants check now leaves one survivor,
``rtl/lane_weights.sv`` line 94.

Run 26
------

``SIGNOFF_FLAGS=--record make signoff-creekbed`` (``signoff run
signoff/creekbed.toml -j 4 --record``) was run on the layout of run 26 at
commit ``e220b21``, in the build folder that holds the partition's whole run.
It took 104 minutes, and the top is signed off:

::

   PASS  lock, design, size, structure, bench (17 of 17), coverage, equiv, placement, rtl,
         grid, gatesim (24 of 24), lvs, power, crossings (8 of 8), mutants, macros,
         ir (2 of 2), electrical (13 of 13), parasitics, slack (42 of 42), corners, drc,
         exceptions, constrained, clocks (13 of 13), sdc, routing, levels, goals
   N/A   frozen, antenna, rebuilt, faults, record (15 figures written to runs/signoff.csv)
   SIGNOFF PASS creekbed: 29 passed

The figures of the run: setup slack +14.0 ps at SS, hold slack +3.8 ps at FF,
static drop 1.71% (12.0 mV), 94,756 timed endpoints, 29 exceptions over 863
endpoints, cell area 16,390 um2, wire length 1.13 m. Power is 450 mW at the
workload, of which the partitions take 158 mW (each counted at the 19.77 mW of
its own run) and the memories 145 mW. Run 19 gave 292 mW, without the
partitions, since their run was not in the same build folder then. The drop
was judged at the higher figure.

The mutants check passed with three survivors, which the testbench does not
yet catch:

::

   survivor 2 (all): rtl/lane_weights.sv:94: '|phase' stuck at 1, in the logic of u_lane1.u_weights.weight
   survivor 6 (all): rtl/segmenter.sv:265: bit 1 of '~slot_free[2*(BEAMS*c + b) +: 2]' inverted, in the logic of u_message_path.u_segmenter.occupied
   survivor 22 (all): rtl/clock_mux.sv:8: u_clock_root.u_core_mux.clk_scan stuck at 0 in 'scan_mode ? clk_scan : clk_func', in the logic of u_clock_root.u_eth_mux.clk_out

Run 19
------

``make signoff-creekbed`` (``signoff run signoff/creekbed.toml -j 4``) was run
on the layout of run 19, on the RTL with the review fixes and the partition's
routed views. It took 112 minutes. It is the first whole run at the top
that ended with a verdict: the one on run 11 stopped during ir.

::

   PASS  lock, design, size, structure, bench, coverage, equiv, grid, rtl, lvs, placement,
         gatesim (24 of 24), crossings (8 of 8), power, mutants, parasitics, slack (42 of 42),
         corners, drc, constrained, clocks (13 of 13), exceptions, sdc, macros, routing, goals
   FAIL  ir           0 of 2 items passed
   FAIL  electrical   13 of 14 items passed
   FAIL  levels       0 of 1 items passed
           fail lane: no run of its own has judged this GDS; see 'signoff help levels'
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for creekbed: run once with --record, and commit it
   SIGNOFF FAIL creekbed (not signed off): 26 passed; failed: ir, electrical, levels, record

The figures of the run: setup slack +14.6 ps, hold slack +1.9 ps, 94,756 timed
endpoints, 29 exceptions over 863 endpoints, power 292 mW at the workload,
cell area 16,316 um2, wire length 1.13 m.

Failing items of run 19
~~~~~~~~~~~~~~~~~~~~~~~

Static IR drop is the one miss. The east strip, with the packet buffer and
the transmitter, sags from the last column of VDD bumps at x = 469.66 um:

::

   fail drop/VDD: 7.8277 % (at most 2), 54.8 mV at u_message_path.u_buffer.g_macro[8].u_regfile.u_macro (484.24, 23.088)
   fail drop/VSS: 4.0414 % (at most 2), 28.3 mV at u_message_path.u_buffer.g_macro[14].u_regfile.u_macro (484.24, 232.944)

The currents that the run writes show the cause. The largest flow on any grid
segment is 26 mA, on the M9 strap under that bump column, and M8 carries up to
11.5 mA there. Both straps are 1.6 um wide, and M9 is thin in this kit. Away
from the east strip the drop is 1 to 3%. Both rows were entered in
``signoff/pending``. The straps cannot simply be widened: the power grid
generator refuses more than 2.0 um on M8 and M9. A trial with a denser
M8 and M9 mesh, in which each VDD pad covers two straps of its net, brought
the drop to 2.40% on VDD and 2.71% on VSS (Top IR drop), still over
the limit. Run 26 met it (above).

An electrical item also failed, only because its pending row had outlived
its cause: the routed-layout stage now repairs the slew that the row named,
and the row is gone. levels and record fail for procedure: the partition's
whole run must be made in the same build folder as the top's, and the top's
figures must be recorded by a whole run with ``--record``
(``SIGNOFF_FLAGS=--record``). The partition's run was then repeated in that
folder (``make signoff-lane``, SIGNOFF PASS), and ``signoff run --only levels``
on the top passed. A second whole top run, which would also write the record,
was not made then; run 26 is that run. The RTL changed after the run only in assertions
of the packet buffer's crossings, which synthesis drops: the top's synthesized
netlist is bit for bit the same, and the top's bench passes on the new RTL.

The exceptions check notes four false paths inside one clock, whose proof
stands in the specification, Timing exceptions inside one clock.

Earlier runs of single checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A whole run started on run 16 was stopped after its first checks, because
its equivalence and RTL checks found 24 partition scan inputs tied low in the
synthesized netlist but driven by the chains in the layout. The RTL now
chains each partition's four scan chains in series as the layout does, and
both checks pass. Its gate-level runs passed, and the pending row for them
was dropped.
