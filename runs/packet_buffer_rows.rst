Packet buffer rows
==================

Release 1.3 gave each stream two fixed slots of 8 rows. A message that closes
early, the tail of a symbol cut short or a message closed at a block discarded
for ``CONTROL``, brings the stream's next message forward while the stream's
message of the set before it is still unsent, and at 273 blocks, where every
message takes 8 rows, that next message found both slots held and was dropped
with the transmit limit kept. Release 1.4 uses each stream's 16 rows as a ring
and takes them one at a time as a message's data reach them. The top was laid
out once more from the sources on release 1.1's partition, whose own sources
did not change.

Faults and their runs
---------------------

Two inputs within the limit, at ``RB_COUNT`` 273 without the tag, show the
loss on release 1.3 (commit ``ec53009``). The ``early_close`` run of the
testbench sends both and fails on that commit at seeds 19, 31, 32 and 33:

* Window and ``tready`` always 1. A slot of one 1-block symbol, then at the
  full lane rate an 18-block symbol and a 273-block symbol. Streams 7 to 15
  lose the 273-block symbol's first message (``slot 2 symbol 0 stream 7
  startPrbu 0 never arrived: SEQ_ID 4 after 2``).
* ``tready`` always 1 and the window 1 for 700 of every 2,304 core cycles (at
  least 152 open cycles in every interval of T against 144). ``CONTROL`` is
  cleared as block 6 of each 273-block symbol is combined and set one block
  later. Streams 10 to 15, and at two of the seeds stream 9 also, lose the next
  symbol's first message (``slot 4 symbol 0 stream 10 startPrbu 0 to 6:
  message never arrived``).

The run prints the least number of open cycles in any interval of T (503 and
152) and fails if the stimulus breaks the limit. On release 1.4 it passes at
the same seeds.

Rows shared in a bank
---------------------

A pool of the 128 rows of each bank, shared by its eight streams, with one
spare row a stream, a link table for the rows of each message and a walker
that frees them, was built first. It removes the loss wherever the bank as a
whole has room, which the limit ensures. It was given up because each row's
address then no longer holds the carrier and beam of its stream, which the
latency measurement reads at the macros' write ports, and because it added
15,000 cells (85,780 at synthesis, 24,721 flops) and a crossing path from the
link table to the read address. Runs 59 and 60 laid it out: without an
exception for the link table the read path missed by 649 ps at placement, and
with one the top routed with a setup slack of 4.6 ps at SS, on the pool's
free-row search.

Ring of 16 rows a stream
------------------------

A stream owns the 16 rows of its two former slots, addressed by carrier and
beam as before, and uses them in turn. A message takes its first row when its
first block arrives and each further row when its data reach it, and a row is
free again one core cycle after the message's return has been counted, which
is the fifth ``core_clk`` edge after the ``eth_clk`` edge that takes its
``tlast`` beat (the unit bench measured exactly 5 over about 14,000 messages).
A message is dropped when it needs a row while all 16 are held, when its
stream holds eight messages, or when it holds two and the window has been
closed for a whole interval T. The last rule keeps the window run's case, in
which the window stays closed far longer than the limit allows and the second
message after a relock must be dropped. The finished queue holds 128 messages.
Descriptors are 8 bits again, and the transmitter reads the message's rows in
turn, with G at 4, 5, 4, 4 and 4 ``eth_clk`` cycles for 1, 2, 3, 4 and 8 beats
(``tx_overhead``).

The tail and the next message take the rows that a full message would have
taken and at most one more, so the stream needs its 17th row 15 block times
after the set closed (14 with the tag) rather than 17. The message path unit
bench shows where that leaves a loss:

.. list-table:: Unit bench, VLAN tag, a 17-block set, a 6-block tail, next symbol at the full rate, ``tready`` 1
   :header-rows: 1

   * - window 0 after the set closes (core cycles)
     - streams that lose the next symbol's first message
   * - 800
     - none
   * - 1,200
     - none
   * - 1,645 (the most that the limit allows)
     - 7 of 16 (streams 9 to 15), each at a new row

A finer sweep outside the bench found no loss up to 1,400 core cycles and one
more stream lost for every 30 core cycles from about 1,425. With ``BEAMS`` = 2
nothing is lost at 1,645. The bench also runs the ``CONTROL`` gap input at 16
phases of the window, 144 core cycles apart: at one of them stream 15 loses
the next symbol's first message, because the gap leaves an 11-block message of
6 rows at the end of each symbol and the set before it closed just after the
window fell. A sweep put such phases in a band of about 50 core cycles, about
2% of the window's phases. The bench counts these drops, requires them to be
at a new row, and checks that nothing else is lost.

The testbench's drop check now judges each drop against its stream's 16 rows
(testbench, Drop check). In the ``short_symbol`` run's last case, where
``tready`` is held low, the first message of every stream is dropped for a
full stream and the second arrives, at every seed tried.

Layout
------

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage
     - cells at synthesis
     - setup at SS (ps)
     - hold at FF, both modes (ps)
     - area, utilization
   * - 59
     - bank pool
     - placement, stopped
     - 85,843
     - -649.1 (link table without an exception)
     - -
     - -
   * - 60
     - bank pool
     - GDS
     - 86,113
     - +4.9
     - +5.06
     - 93,453 um2, 58.3%
   * - 61
     - ring
     - GDS
     - 72,960
     - +13.9
     - +5.02
     - 90,387 um2, 56.4%

Slack is the eco stage's own on its extracted wires, and the router left no
violation in runs 60 and 61.

Checks on run 61
----------------

Sign-off's checks were run on run 61 one group at a time with ``--only``, each
into a folder of its own, and none has been run on it as a whole sign-off.

.. list-table::
   :header-rows: 1

   * - checks
     - result
   * - ``slack``, ``electrical``
     - PASS; setup +18.5 ps at SS, hold +11.0, +7.0 and +2.2 ps at SS, TT and FF over both modes (47 min 45 s)
   * - ``lock``, ``design``, ``bench``, ``coverage``, ``mutants`` (``make check-rtl-creekbed``)
     - PASS; 99.4% of lines and branches, three mutants survive
   * - ``size``, ``structure``, ``equiv``, ``gatesim``, ``rtl``, ``crossings``
     - PASS
   * - the partition's whole sign-off, with the new RTL around it
     - SIGNOFF PASS ``lane``, 28 checks (20 min 57 s)

The three surviving mutants are ``'|phase'`` stuck at 1 in
``rtl/lane_weights.sv`` (line 94) and ``request_sync`` stuck at 1 in the raise
of ``eth_ack`` (``rtl/eth_tx.sv``, line 284), both known from release 1.3, and
the reset of ``ring_end`` (``rtl/segmenter.sv``, line 394), without which an
empty ring restarts at another row after a reset, which no port shows.

``make measure-creekbed`` gives flat setup +13.9 ps at SS and hold +12.5 and
+8.0 ps at SS and TT, and at FF +5.0 ps in the functional mode and -0.5 ps in
shift, at ``scan_out[4]``. Chain 4 now ends at a flop of the release queue's
finished queue, and the flat reading at that port is about 5 ps worse than
the flow's repair saw (+5.0 ps) and than sign-off's hierarchical timing. The
measurement therefore fails, and ``make signoff`` cannot pass on run 61. Hold
cells are 4,103 at the top (2.05% of its cell area), core_clk's insertion is
556.8 ps at SS with 53.0 ps of skew across the block, and 7.0% of the top's
cells are SLVT. ``make latency``, ``make check-units``, ``make check-scan``
and CI's layout checks pass on these sources.

Run 62
------

In shift, the ``scan_out`` ports' hold is judged against the mean clock
arrival of the registers. Timed flat, that mean takes in the partitions'
registers, a partition tree below the trunk, so at FF the reference pin is a
partition flop (``u_lane3/term_re[3][12]``, 333.1 ps) rather than a top flop,
and chain 4, which arrives at 320.3 ps, misses by 0.5 ps although the flow's
own view, with the partitions' timing views, reads +5.0 ps. Run 62 keeps run
61's synthesis and places one ``HB1xp67`` after each chain's AND, beside it
(``flow/creekbed/place.tcl``). The path has microseconds of setup slack in
shift and is constant in the functional mode. The rest of the flow is
unchanged, so the placement, the trees and the hold repair differ from run 61
only by the cells' new start.

.. list-table::
   :header-rows: 1

   * - figure
     - run 61
     - run 62
   * - eco stage, setup at SS; hold at FF over both modes
     - +13.9; +5.02 ps
     - +26.6; +4.91 ps
   * - flat setup at SS; hold at SS, TT and FF, both modes (``make measure-creekbed``)
     - +13.9; +12.5, +8.0, -0.5 ps
     - +20.5; +9.7, +6.3, +4.5 ps
   * - flat hold at FF in shift: worst endpoint; ``scan_out[4]``; worst ``scan_out`` port
     - -0.5 ps at ``scan_out[4]``; -0.5 ps; -0.5 ps
     - +4.5 ps at the ``D`` pin of an alignment entry flop; +17.0 ps; +17.0 ps
   * - hold cells at the top, share of its cell area
     - 4,103, 2.05%
     - 5,059, 2.43%
   * - cell area, utilization
     - 90,387 um2, 56.4%
     - 90,679 um2, 56.6%

The ``scan_out`` figures come from a query of each port's worst hold path on
the same flat view, loaded as ``make measure-creekbed`` loads it. The hold cells rose with the new placement, mostly in the class "other"
(2,703 of 5,059), while the macro inputs keep 1,594 and scan 762. Release
1.4's release run (run 63) rebuilt this layout byte for byte (the same
``7_finish.def``) and signed it off (Release run, Release 1.4).

Rows shared in a bank, run 64
-----------------------------

Release 1.4's rings still lost a message after a single early close where the
window held the set back within the limit. Two inputs show it on release 1.4
(commit ``e53b724``), each with the VLAN tag at ``RB_COUNT`` 273 and the
window low for 1,630 core cycles, first sampled 0 16 core cycles ahead of the
set's close on carrier 0:

* a 23-block symbol followed at once by a full one (``cut_symbol``). Streams
  11 to 15 lose the full symbol's first message (``slot 3 symbol 0 stream 11
  startPrbu 0 never arrived: SEQ_ID 21 after 19``).
* a ``CONTROL`` gap at block 5 (``control_gap``). Stream 15 loses the next
  slot's first message (``slot 3 symbol 0 stream 15 startPrbu 0 never
  arrived: SEQ_ID 37 after 35``).

The latency monitor now pairs each block write with the oldest complete
block and no longer reads the write address, so the pool of runs 59 and 60
came back unchanged (commit ``4ed8119``), with the link table's bound and hold
exception in both modes' constraints. Both runs fail at seeds 20, 21, 31, 32
and 33 on release 1.4 and pass at the same seeds on the pool.

The message path unit bench sweeps early closes with the window and
``tready`` held at the limit (``tests/unit/message/sweep.sh``):

.. list-table:: Early closes in the message path unit bench, window and ``tready`` at the limit
   :header-rows: 1

   * - case
     - points
     - points with losses
   * - one early close at 273 blocks, cut or ``CONTROL`` gap, tag on and off, ``BEAMS`` 4 and 2, phases every 72 core cycles across T (108 for a single window gap) and every 4 near the set's close
     - 21,930
     - none
   * - one early close at 100, 48, 25 and 12 blocks, the same kinds, tag states and ``BEAMS``, 16 phases across T
     - 19,968
     - none
   * - two early closes 1 to 8 blocks apart, 273, 100, 48 and 25 blocks, ``BEAMS`` 4
     - 12,451
     - 455 (3,451 messages, one bank's streams each time)
   * - two early closes 9 to 24 blocks apart (to 80 at 273 blocks), the same inputs, and at 100 blocks also tag off and ``BEAMS`` 2
     - 44,096
     - none
   * - six early closes in a row, q blocks apart (q + 1 at 48 blocks), 273, 100, 48 and 25 blocks, tag on and off, ``BEAMS`` 4 and 2
     - 9,576
     - none

Every sweep reached 128 rows taken in a bank (104 at 12 blocks and 112 at 25) and kept the
open ``eth_clk`` cycles that the limit asks in every interval of T. The
longest wait of a stream for its spare was 297 core cycles, in the pairs that
lost messages, and 81 elsewhere. ``tests/unit/message/sweep.sh`` repeats a
small grid of these sweeps around the set's close, and ``make check-units``
runs it after the bench, which holds the worst points found as fixed cases.
The sweeps keep the window low for at most 1,640 core cycles in each T,
since with 1,645 an interval that starts just after an open cycle holds only
143 open cycles.

A pair of early closes 2 to 8 blocks apart loses a message on the streams of
one bank at some window phases, and no pair 9 or more blocks apart did.
Interface, Transmit limit therefore asks that early closes lie at least T
apart (16 blocks at 273).

Run 64 laid out the top from these sources in the working build folder on 8
threads, with the partition rebuilt from its unchanged sources (byte for byte
run 58's layout).

.. list-table::
   :header-rows: 1

   * - figure
     - run 63 (ring)
     - run 64 (pool)
   * - cells at synthesis, top
     - 72,960
     - 86,227
   * - eco stage, setup at SS; hold at FF over both modes
     - +26.6; +4.91 ps
     - +13.5; +5.07 ps
   * - sign-off setup at SS; hold at SS, TT and FF
     - +27.9; +7.2, +4.5, +2.2 ps
     - +13.5; +9.5, +6.4, +2.4 ps
   * - flat setup at SS; hold at SS, TT and FF (``make measure-creekbed``)
     - +20.5; +9.7, +6.3, +4.5 ps
     - +13.5; +6.8, +6.1, +4.5 ps
   * - hold cells at the top, share of its cell area
     - 5,059, 2.43%
     - 4,604, 1.86%
   * - cell area, utilization
     - 90,679 um2, 56.6%
     - 93,717 um2, 58.5%
   * - SLVT share of the top's cells
     - 5.5%
     - 9.9%
   * - IR drop at the top
     - 1.58% at 452 mW
     - 1.67% at 461 mW

The setup path at SS runs from the compressor's carrier register into the
packet buffer's write data, and in shift from the row links to the
transmitter, which the link table's bound allows. Sign-off's whole runs on
run 64 took 11 min 34 s for the partition (SIGNOFF PASS, 28 checks) and
2 h 52 min for the top (SIGNOFF PASS, 29 checks, with ``--record``, which
renewed ``runs/signoff.csv``). The two surviving mutants of the top are
release 1.4's, less the ring's start, which is gone. ``make latency``, ``make
measure-lane``, ``make measure-creekbed``, ``make hold-margin``, ``make
check-scan``, ``make check-bumps``, ``make check-measure`` and ``make
handoff`` passed on the same build folder, and the partition's hold margin
check found a largest deficit of 1.54 ps (at TT) against its 2 ps margin. None of it ran as one
``make signoff`` from a clean checkout.

Planned boundaries after discarded blocks, run 65
-------------------------------------------------

With the pool, a message that opened after discarded blocks still took the
next size of the plan. After ``CONTROL`` rose inside a symbol the rest of the
symbol's boundaries moved by the blocks before the rise, and the symbol ended
with a short message that no event at the ports marks. A short symbol right
behind it put two early closes a few blocks apart. The ``control_short`` run
gives such an input within the limit: ``RB_COUNT`` 273 with the tag, block 14
of a symbol discarded, the symbol then sent as 0 to 13, 15 to 30 and on in
sixteens to 255 to 270, and 271 and 272, and at once a symbol of 2 blocks and a
full one. The window is low for 1,630 core cycles from 16 core cycles ahead
of block 270. On commit ``bae59b6`` the streams of bank 1 drop the full
symbol's first message at seeds 1, 2 and 22::

   mismatch: slot 4 symbol 0 stream 2 startPrbu 0 never arrived: SEQ_ID 38 after 36 at slot 4 symbol 0 stream 2 startPrbu 17
   mismatch: slot 4: 264 of 272 frames arrived

Each carrier now counts the blocks left in its planned message at every block
in range, taken or discarded, and a message closes when the count runs out
(commit ``ba23d1a``). The symbol above goes out as 0 to 13, 15 and 16, and
17 to 32 and on in sixteens, so its last set closes as planned. The testbench
also fails a message that crosses a planned boundary in the slots with
``CONTROL`` writes, which ``control``, ``early_close``, ``control_gap`` and
``control_short`` do on commit ``bae59b6``. Every run of the testbench
passes at seeds 22, 31, 32, 33 and 34.

The message path unit bench's sweeps gained a ``CONTROL`` gap followed at the
end of its symbol by a short symbol (``gap_end``), with the window or
``tready`` placed from the gap symbol's last block. The grid below takes the
gap at each block of a 16-block message, short symbols of 1 to 8 blocks and
eight phases 64 core cycles apart, at ``RB_COUNT`` 273 with the tag. The
sources at ``bae59b6`` ran with the bench's model of their own split.

.. list-table:: ``CONTROL`` gap then a short symbol, window and ``tready`` at the limit, 3,072 points for each ``BEAMS``
   :header-rows: 1

   * - pattern
     - ``bae59b6``, ``BEAMS`` 4
     - ``bae59b6``, ``BEAMS`` 2
     - run 65, ``BEAMS`` 4 and 2
   * - window low once
     - 4 points, 32 messages
     - none
     - none
   * - window low every T
     - 4 points, 32 messages
     - none
     - none
   * - ``tready`` high for the cycles asked of every T
     - 15 points, 111 messages
     - none
     - none

A bank reached all 128 rows in each of these sweeps. The longest wait for a
spare fell from 297 to 53 core cycles. On run 65's sources the same grid at
100, 48, 25 and 12 blocks, tag on and off, ``BEAMS`` 4 and 2, with the three
patterns, lost nothing in 21,504 points. The short symbol there carried 1 to
4 blocks at 100 and q to q + 3 blocks below, so that it ends at least T after
the gap. A bank reached 128 rows at 100 and 48 blocks and 104 at 25 and 12,
and no stream waited more than 53 core cycles for a spare. ``make check-units`` runs a part of
this grid (gaps at blocks 12 to 14 of the message, short symbols of 1 and 2
blocks), and the bench holds ``control_short``'s input as a fixed point.

Run 65 laid the top out afresh from these sources in the working build folder
on 8 threads, with the partition rebuilt byte for byte (its ``7_finish.def``
is run 58's).
