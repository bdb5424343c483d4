Lane adders
===========

On the 44 x 124 um die the partition missed core_clk by 38.6 ps after the
first setup repair. Every failing end was a sum register of the complex
multipliers, fed by a ripple of ASAP7 ``FAx1`` full adders:

::

   _23249_/CON (FAx1_ASAP7_75t_L)   37.15  161.01
   _23257_/CON (FAx1_ASAP7_75t_L)   43.86  227.01
   _23258_/CON (FAx1_ASAP7_75t_L)   36.52  263.54
   ...
   _23384_/SN (FAx1_ASAP7_75t_L)    58.71  647.62
   -38.60   slack (VIOLATED)

Synthesis had rated the clock as met with no time to spare, so it saw no
reason for faster carries, and the scan flops and wires of the layout then
took more than it had left. With ``FAx1`` kept out of synthesis, the sums are
built from gates with a faster carry, at 8% more synthesized area (3172 um2
against 2935 um2 at the same RTL). After placement the difference is under 1%,
since repair no longer buffers the late sums.

.. list-table::
   :header-rows: 1

   * - die 44 x 124 um
     - cells
     - utilization
     - core_clk WNS (ps)
     - TNS (ps)
   * - with FAx1
     - 21,697
     - 71.6%
     - -38.6
     - -454
   * - without FAx1
     - 23,534
     - 72.2%
     - 13.6
     - 0

The worst path is now the final sum of the complex product, 15 majority
gates of carry ripple, with 10.1 ps to spare on the 44 x 132 um die. SLVT
cells are 12.4% of the synthesized netlist.
