Top IR drop
===========

The whole sign-off run of run 19 found 7.83% of static drop on VDD and 4.04%
on VSS against the top's 2% (Top whole sign-off run). The worst cells sat
in the east strip, beside the last VDD bump column at x = 469.66 um. Up to
26 mA flowed on one 1.6 um M9 strap next to a bump there, and 11.5 mA on M8.
The grid generator allows M8 and M9 no wider than 2.0 um:

::

   [ERROR PDN-0107] Width (4.0000 um) specified for layer M8 is greater than maximum width (2.0000 um).

The sign-off power report gave the cause of the crowding. Each packet buffer
macro (``fakeregfile_128x64``) is counted at 4.97 mW, the specification's
2 mW added to 2.97 mW from its own timing view on the workload, so the
sixteen of them put 79 mW into the two macro columns of the east strip, some
17 W/mm2 of their footprint. The alignment macros are counted at 4.1 mW.

Runs 20 to 25 were built from the power grid stage in build folders of their
own (``make finish-creekbed``), and each was judged by ``signoff run --only
ir``. Timing is the flow's own at the end of the eco stage, setup at SS and
hold at FF over both modes on extracted wires.

Runs
----

Run 20 made M8 and M9 2.0 um wide at 12.5 um. Each VDD pad then covered two
straps of its own net but each VSS pad only one, since the VSS bumps stood a
quarter pitch east of VDD.

Run 21 moved the bumps onto a staggered map, each rail every 50 um and VSS
25 um from VDD in x and y, centred on the die in x (Specification, Routing and
power). M8 and M9 straps of 2.0 um repeat every 10 um for each net, so the
25 um stagger is two and a half strap pitches and every pad of either rail
covers two straps of its own net. ``scripts/bump_sources.py`` now writes the
feed points from the flow's settings and checks them against the layout.
Its routed layout had +30.9 ps of setup, but the eco stage's electrical
repair then added slew buffers on a path into a packet buffer macro, and setup
ended at -15.2 ps:

::

   71.82  709.57 ^ load_slew48402/Y (BUFx2_ASAP7_75t_L)
   96.72  806.29 ^ load_slew48403/Y (BUFx2_ASAP7_75t_L)
   ...
    3.41 1113.26 ^ u_message_path.u_buffer.g_macro[8].u_regfile.u_macro/wdata_in[1] (fakeregfile_128x64)
  -15.20   slack (VIOLATED)

A setup repair after the electrical repair saw nothing, since the new
buffers' nets had no extracted wires yet (``RSZ-0098 No setup violations
found``). Run 22 is run 21 with the eco stage repairing in rounds that route
the changed nets, extract again and take back a round that leaves timing
worse. Setup ended at +8.3 ps and hold at +3.2 ps, with no slew violation.

Run 23 gave the packet buffer macros a grid of their own with M5 straps every
1.08 um and M6 straps every 2.16 um of each net over them. VDD fell to 1.80%,
but VSS rose to 9.35%: the macros' own M6 VSS straps reached the top's M7 at a
single via, which carried 9.95 mA. The eco stage of the time left setup at
-70.5 ps. Run 24 is run 23 with the eco stage of run 22. Its setup was
+26.1 ps, but two slew violations remained on a net that crosses a macro
column on M6 among the dense straps (``hold41962/A`` 359 ps against 320 ps),
and the rounds that mended them lost 46 ps of setup and were taken back.

Run 25 keeps only the dense M5 straps over the packet buffer macros, joined to
the top's M6, whose straps stay at 5.4 um as elsewhere. Setup ended at
+3.2 ps and hold at +4.3 ps, with no slew violation and no router violation,
and both rails met 2%. A run of the same inputs at 8 threads gave the same
figures. Run 26 is run 25 with the eco stage aiming setup 10 ps past 0 rather
than 2 ps: setup ended at +10.8 ps and hold at +4.3 ps, again with no slew or
router violation.

.. list-table::
   :header-rows: 1

   * - run
     - M8 and M9
     - bumps
     - packet buffer grid
     - VDD
     - VSS
     - setup, hold (ps)
   * - 19
     - 1.6 um, 25 um
     - VSS a quarter pitch east
     - none
     - 7.83%
     - 4.04%
     - +12.0, +1.3
   * - 20
     - 2.0 um, 12.5 um
     - VSS a quarter pitch east
     - none
     - 2.40%
     - 2.71%
     - -18.2, after the hold fix
   * - 21
     - 2.0 um, 10 um
     - staggered
     - none
     - 2.02%
     - 2.17%
     - -15.2, +3.2
   * - 22
     - 2.0 um, 10 um
     - staggered
     - none
     - (layout of run 21 but for the eco stage)
     -
     - +8.3, +3.2
   * - 23
     - 2.0 um, 10 um
     - staggered
     - M5 1.08 um, M6 2.16 um
     - 1.80%
     - 9.35%
     - -70.5, +2.7
   * - 24
     - 2.0 um, 10 um
     - staggered
     - M5 1.08 um, M6 2.16 um
     - (layout of run 23 but for the eco stage)
     -
     - +26.1, +2.7, two slew violations
   * - 25
     - 2.0 um, 10 um
     - staggered
     - M5 1.08 um
     - 1.57%
     - 1.68%
     - +3.2, +4.3
   * - 26
     - 2.0 um, 10 um
     - staggered
     - M5 1.08 um
     - (layout of run 25 but for the eco stage)
     -
     - +10.8, +4.3

::

   run 25, signoff run --only ir
   VDD 1.57%, worst at u_message_path.u_buffer.g_macro[12].u_regfile.u_macro (484.24, 163.248)
   ir_drop_pct 1.6816, ir_drop_mv 11.771 (VSS)

Run 26 is the flow's. The rows for IR drop have left ``signoff/pending``, and
the whole sign-off run on the rebuilt top is recorded in
Top whole sign-off run.
