Top IR drop, denser M8 and M9 mesh (trial)
==========================================

The whole sign-off run of run 19 found 7.83% of static drop on VDD and 4.04%
on VSS against the top's 2% (``creekbed_signoff.rst``). The worst cells sit
in the east strip, beside the last VDD bump column at x = 469.66 um, and the
grid currents show the cause. Up to 26 mA flows on one 1.6 um M9 strap and
11.5 mA on M8 there. The power grid generator allows no more than 2.0 um on
M8 and M9:

::

   [ERROR PDN-0107] Width (4.0000 um) specified for layer M8 is greater than maximum width (2.0000 um).

Run 20 was a trial of a denser mesh instead. Only ``m8_width`` and
``m9_width`` (2.0 um) and ``m8_pitch`` and ``m9_pitch`` (12.5 um, from 25)
were changed in ``flow/creekbed/settings.tcl``. With these the sources of
``signoff/creekbed.toml`` were placed at the same four points along each
strap of a pad's net that lies under the 16 um pad, which gives two straps
for each VDD bump and one for each VSS bump. The top was rebuilt from its
power grid with ``make finish-creekbed`` in a separate build folder, and
``signoff run --only ir`` was run on it.

.. list-table::
   :header-rows: 1

   * - rail
     - run 19 (M8 and M9 1.6 um at 25 um)
     - run 20 (2.0 um at 12.5 um)
     - limit
   * - VDD
     - 7.83%
     - 2.40%
     - 2%
   * - VSS
     - 4.04%
     - 2.71%
     - 2%

::

   fail drop/VDD: 2.3971 % (at most 2), 16.8 mV at u_message_path.u_buffer.g_macro[8].u_regfile.u_macro (484.24, 23.088)
   fail drop/VSS: 2.7113 % (at most 2), 19 mV at u_message_path.u_buffer.g_macro[14].u_regfile.u_macro (484.24, 232.944)

The trial cut the drop by two thirds on VDD, but neither rail meets 2%, and
the rest of the sign-off was not run on it. Its routed layout also ended with
setup at -18.2 ps after the hold fix, against +12.0 ps in run 19, because the
denser straps take M7 landing room from the router. It is therefore not
adopted: the flow stays at run 19, and both rows stay in
``signoff/pending``.

Next steps, not yet tried: place the VSS bumps a quarter of the new strap pitch
from a strap, so that each VSS pad also covers two straps; widen the M7
straps under the east strip, where the packet buffer's sixteen macros and the
transmitter draw most of the current; and restore setup by giving the router
back the M7 room that the denser vias take.
