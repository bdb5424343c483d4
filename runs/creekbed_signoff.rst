Top whole sign-off run
======================

``make signoff-creekbed`` (``signoff run signoff/creekbed.toml -j 4``) was run
on the layout of run 19, on the RTL with the review fixes and the partition's
routed views. It took about VERDICT_TIME. It is the first whole run at the top
that ended with a verdict: the one on run 11 stopped during ir.

::

VERDICT_LINES

Failing items
-------------

Static IR drop is the one miss. The east strip, with the packet buffer and
the transmitter, sags from the last column of VDD bumps at x = 469.66 um:

::

   fail drop/VDD: 7.8277 % (at most 2), 54.8 mV at u_message_path.u_buffer.g_macro[8].u_regfile.u_macro (484.24, 23.088)
   fail drop/VSS: 4.0414 % (at most 2), 28.3 mV at u_message_path.u_buffer.g_macro[14].u_regfile.u_macro (484.24, 232.944)

The currents that the run writes show the cause. The largest flow on any grid
segment is 26 mA, on the M9 strap under that bump column, and M8 carries up to
11.5 mA there. Both straps are 1.6 um wide, and M9 is thin in this kit. Away
from the east strip the drop is 1 to 3%. Both rows stand in
``signoff/pending``. The straps cannot simply be widened: the power grid
generator refuses more than 2.0 um on M8 and M9. The next step is a denser
M8 and M9 mesh, so that each pad covers two straps of its net, with the
sources placed on both (``creekbed_ir.rst`` if that trial has been made).

An electrical item also failed, only because its pending row had outlived
its cause: the routed-layout stage now repairs the slew that the row named,
and the row is gone.

Earlier runs of single checks
-----------------------------

A whole run started on run 16 was stopped after its first checks, because
its equivalence and RTL checks found 24 partition scan inputs tied low in the
synthesized netlist but driven by the chains in the layout. The RTL now
chains each partition's four scan chains in series as the layout does, and
both checks pass. Its gate-level runs passed, and the pending row for them
was dropped.
