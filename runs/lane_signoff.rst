Partition sign-off
==================

The routed partition was signed off with the whole run of the sign-off
command, ``make signoff-lane`` (``signoff run signoff/lane.toml``), on the
layout built from commit ``7aa4626`` (synthesis to GDS by ``make
finish-lane``). It ran for 16 minutes on 6 threads and ended::

    SIGNOFF PASS lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

The same run was repeated on commit ``c737939``, after an assertion of the
partition's RTL was also disabled during the raw reset (it had fired at time 0
from a random start state in the top's gate-level runs). The layout did not
change, and the verdict and figures were the same, in 16 minutes.

The run before the first passing one failed only gatesim, on two rows of ``signoff/pending`` under
which nothing failed any more. Those rows had listed an assertion of the
configuration FIFO (``commit_gray_steps``) that fired at 4 ns from one random
start state, before the reset had acted, in the top's RTL that the
partition's bench runs around it. The assertion compared the committed Gray
pointer with its own past value, which a random start makes arbitrary. It now
compares the next value with the present one, on the condition that the Gray
register matches its binary pointer, which every reset establishes. A copy of
the RTL with the pointer stepping by two still trips it in the configuration
unit bench.

.. list-table:: Figures of the passing run
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst mode and corner
     - +33.0 ps
   * - hold slack, worst mode and corner
     - +8.1 ps
   * - clock skew
     - 14.4 ps
   * - mean clock latency from the pins
     - 148.5 ps
   * - clock-pin slew at TT
     - 30.4 ps
   * - port register skew
     - 7.8 ps
   * - router violations
     - 0
   * - utilization (cells, taps over the core)
     - 70.5%
   * - power on the workload
     - 19.8 mW
   * - static IR drop
     - 0.50%
   * - RTL lines and branches covered
     - 100%, 100%

The check lines of the run, in its order:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 26 s
    PASS  structure    7 of 7 items passed, 27 s
    PASS  bench        5 of 5 items passed, 46 s
    PASS  lvs          7 of 7 items passed, 69 s
    PASS  placement    4 of 4 items passed, 72 s
    PASS  crossings    4 of 4 items passed, 101 s
    PASS  equiv        5 of 5 items passed, 110 s
    PASS  routing      5 of 5 items passed, 169 s
    PASS  coverage     3 of 3 items passed, 169 s
    PASS  grid         7 of 7 items passed, 176 s
    PASS  parasitics   3 of 3 items passed, 233 s
    PASS  slack        33 of 33 items passed, 233 s
    PASS  electrical   13 of 13 items passed, 233 s
    PASS  corners      11 of 11 items passed, 233 s
    PASS  constrained  19 of 19 items passed, 338 s
    PASS  clocks       13 of 13 items passed, 338 s
    PASS  exceptions   3 of 3 items passed, 338 s
    PASS  sdc          21 of 21 items passed, 338 s
    PASS  rtl          6 of 6 items passed, 369 s
    PASS  gatesim      2 of 2 items passed, 503 s
    PASS  drc          3 of 3 items passed, 574 s
    PASS  mutants      2 of 2 items passed, 624 s
    PASS  power        4 of 4 items passed, 764 s
    PASS  ir           2 of 2 items passed, 788 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

The whole run was repeated on the same partition layout in the build folder of
the top's run 19 (``make signoff-lane SIGNOFF_FLAGS=--record``), so that the
top's levels check finds it. The first repeat failed gatesim only: the top's
RTL, which the partition's bench simulates from a random start state, hit the
new ``release_owned`` assertion of the release queue before any reset. With
the packet buffer crossings' assertions started at the first reset, the
second repeat gave ``SIGNOFF PASS lane: 26 passed``, with the same setup
(+33.0 ps) and hold (+8.1 ps), and renewed ``runs/signoff.csv``. The bench's
latency figure is now 17, from the transmitter's shorter floor. The top's
``signoff run --only levels`` then passed.

Release run
-----------

The release run (Release run, run 28) ran the whole sign-off again
from a clean checkout of commit ``6a5e701``, with ``--record``, in 14
minutes::

   SIGNOFF PASS lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The figures equal those above, since the layout is the same. The mutants check
leaves two survivors, ``rtl/lane_weights.sv`` line 58 and ``rtl/lane_beam.sv``
line 29.

Release 1.1
-----------

The release run of release 1.1 (Release run, run 39) ran the whole
sign-off from a clean checkout of commit ``a421c4a``, with ``--record``, in 15
minutes, on the layout with hold repaired on global routes to 2 ps and the
chains ordered by clock leaf (Hold cell recovery)::

   SIGNOFF PASS lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Setup fell from +33.0 to +24.3 ps at ``u_weights.weight[63]`` into
``g_multiplier[2]``, and hold at FF from +8.1 to +7.1 ps. The mutant survivors
are those of release 1.0.
