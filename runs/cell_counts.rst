Cell counts
===========

Both levels were counted at their first synthesis, at the slow corner with the
cells that the flow allows, ``BEAMS`` = 4. The top is counted with the eight
``lane`` partitions as black boxes and the 32 memories from their Liberty.

.. list-table::
   :header-rows: 1

   * - level
     - date
     - command
     - standard cells
     - flops
     - clock gates
     - plan
     - against plan
   * - ``lane``
     - 2026-12-25
     - ``make synth-lane``
     - 17,094
     - 4,095
     - 136
     - 32,000
     - 53%
   * - ``creekbed``
     - 2026-12-25
     - ``make synth-creekbed``
     - 67,913
     - 18,957
     - 1,733
     - 35,000
     - 194%

The first lane count came from an early version of ``rtl/lane.sv``. The RTL
that was placed gave 19,118 cells (4,843 flops), and 21,083 once ``FAx1`` was
kept out of synthesis (see Lane adders). The top's count includes the
alignment buffers, combiner, compressor, segmenter, packet buffer and parser,
with 16 ``fakeram_256x128`` and 16 ``fakeregfile_128x64`` instances besides.
Its latest synthesis gave 68,466 cells.

A partition is therefore a little over half its planned size and the top
nearly twice its own, while the whole design (8 x 21,083 + 68,466, about
237,000 cells) stays under the planned 291,000.

Choice of BEAMS
---------------

``BEAMS`` stays at 4, the top of its accepted range. The partition is the
unit that ``BEAMS`` scales most directly (three complex multipliers and
4 x ``BEAMS`` x 2 weights), and at 4 it is still below its planned 32,000
cells, so any lower value would move it further away. The top's own logic is
above its planned 35,000 at 4, mostly in the compressor's 44-word history
and rounding units and in the packet buffer's write rotation, which all scale
with ``BEAMS``; at 3 the combiner alone gave 31,995 cells in a trial
synthesis against 41,743 at 4. Over the whole design, 4 gives the count
nearest the planned total of about 291,000 cells. No function was added or
removed to move a count.

The counts on the complete RTL at commit ``b2fa63a`` are 21,083 cells (4,843
flops, 93 clock gates) for the partition and 64,917 (19,388 flops, 1,636
clock gates) for the top's own logic, from ``make synth-lane`` and ``make
synth-creekbed``.

With the packet buffer's row pool (run 64), the top's own logic is 86,227
cells at synthesis, 24,721 of them registers, against 72,960 with release
1.4's rings. The link tables of the two banks (1,792 flops) with their read
multiplexers, the free maps and the row search take the difference. The whole
design is about 255,000 cells, still under the planned 291,000, and the top
is within the sign-off limit of 1.5 times its setting of 70,000.
