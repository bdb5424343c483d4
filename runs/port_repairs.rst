Port fault repairs
==================

Seven faults at the ports of release 1.2 broke rules of Interface and
Specification with legal input. They were mended in the RTL together, with a
new testbench run for each, and laid out once as a new run of the top from
the sources, into which the section-ID change of release 1.2 had first been
moved. The partition's sources did not change. Runs 54 to 56 laid out the top
on 4 or 8 threads in the working build folder as the repairs came in. Run 57
was the first release run, and run 58 is the release run of release 1.3
(Release run, Release 1.3).

Faults, causes and repairs
--------------------------

``CONTROL`` cleared and set again inside a symbol. A block was taken only with
``CONTROL`` bit 0, but the carrier's open message stayed open while its blocks
were discarded, so after the rise the next blocks were appended to it under
its old startPrbu. A discarded block in range now closes the carrier's open
message with the blocks it has. The ``control`` run clears and sets the bit at
four pairs of blocks in symbols of 34 blocks and checks each frame's blocks
against the model's block startPrbu + i.

A core reset at a release edge. ``release_now`` took the synchronized core
reset, which asserts without a clock edge, and fed both the release pointer
and the descriptor store, neither of which has a reset, so the pointer could
step without its descriptor. The store entry that the next release publishes
is now written in every cycle before it, and a release waits until that entry
holds the next descriptor. The message path unit bench checks at the release
queue's ports that every release publishes an entry that already held its
descriptor in the cycle before the step. The slot return pointer and both
sides of the configuration FIFO were read for the same pattern and are safe,
because a step there publishes only entries written at least a cycle earlier.
Zero-delay simulation cannot show the race itself.

A slot marker on the first two ``fe_lane_clk`` edges after a core reset. The
partitions take lane words only from the third lane edge after the release,
while ``slot_sync`` was taken from the third core edge, so one lane could lock
a slot after the others. ``slot_sync`` is now taken from the eighth core edge,
after the last lane edge that drops words. The ``reset_edges`` run puts lane
0's slot word on the second lane edge after two resets, with the pulse on the
fourth core edge.

A ``VLAN`` write at a message open. The tag bit was registered at the open and
the TCI read a cycle later with the other header fields. The TCI is now
registered beside the tag bit, so a header holds either the state before a
``VLAN`` write or the state after any other write. The ``header_state`` run
writes ``VLAN`` 120 times around message opens at every core cycle offset from
-32 to +32.

Transmitter overhead above 16. At most two released messages could be unsent,
and the pointer round trip of about 5.5 ``eth_clk`` cycles for two frames left
the transmitter idle between one- and two-beat frames. Six may now be unsent,
with a store of eight descriptors on 3-bit Gray pointers, and the transmitter
starts the next frame in the cycle in which a one-beat frame's header returns.
The ``tx_overhead`` run measures G for sets of 1, 2, 3, 4 and 8 beats and runs
2 and 3 blocks a symbol at the transmit limit for 24 symbols each.

A symbol shorter than ``RB_COUNT`` followed by a full one. The one-block tail
took each stream's second slot one block time after the set closed, and the
next symbol's first message found both slots held on the streams late in the
set. A message that finds neither slot free may now open behind a closed
message that is alone in its slot, where both fit in its 8 rows, while the
window is open. The ``short_symbol`` run sends symbols of 13, 18 and 1 blocks
at ``RB_COUNT`` 24, each followed at once by a full one. A first version also
packed messages while the window was closed. The window run then opened the
window on 48 messages instead of 32, five frames started after two of its five
closes against the run's bound of two, and packing was restricted to an open
window. The repair cannot cover a cut symbol at 273 blocks, where every
message takes 8 rows (Specification, Transmission window).

``fe_lane_clk`` at a core reset. The divider was cleared by the synchronized
core reset, so the clock fell at the assertion and its last pulse could be a
glitch. A two-flop synchronizer now takes the reset onto the core root, the
divider stops low at the third core edge after the assertion, and it rests at
a count of 2, so the first rising edge after the release keeps its phase. The
``reset_edges`` run asserts five core resets 20 to 600 ps after a rising edge
of ``fe_lane_clk`` and checks every high time against one core period.

Each new run failed on the sources before the repairs (commit ``fd79d0c``)
and passes after them:

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - run
     - first error before the repairs
     - after
   * - ``control``
     - ``slot 2 symbol 0 stream 0 startPrbu 0 numPrbu 17: byte 0 of block 5 is 09, model 05``
     - BENCH PASS
   * - ``reset_edges``
     - ``fe_lane_clk high for 20 ps, not one core_clk period``, then ``slot 21 symbol 0 stream 0 startPrbu 0: byte 32 is 07, model 09``
     - BENCH PASS, 368 frames
   * - ``header_state``
     - ``tagged with TCI 2819, which VLAN never held with the tag on``
     - BENCH PASS
   * - ``tx_overhead``
     - ``transmitter overhead 27 eth_clk cycles for 16 messages of 1 beats, over 16``, then ``SEQ_ID 17 after 15``
     - BENCH PASS, G = 4, 5, 4, 4 and 4 for 1, 2, 3, 4 and 8 beats
   * - ``short_symbol``
     - ``slot 3 symbol 0 stream 9 startPrbu 12: SEQ_ID 7 after 5`` on streams 9 to 15
     - BENCH PASS

The design file allows twelve runs, so the five runs are extra benches of the
top's sign-off configuration. Sign-off runs them in its coverage and mutant
checks on the RTL, not at gate level. The netlists are proved equal to the
RTL.

Layouts
-------

The flow's own figures are setup at SS and hold at FF over both modes, on the
eco stage's extracted wires, and the router's violations.

.. list-table::
   :header-rows: 1

   * - run
     - sources
     - threads
     - setup (ps)
     - hold (ps)
     - DRC
   * - 54
     - lane clock and ``slot_sync`` repairs
     - 4
     - +25.4
     - +5.02
     - 0
   * - 55
     - and the ``CONTROL``, descriptor, ``VLAN`` and overhead repairs
     - 4
     - +28.0
     - +5.11
     - 0
   * - 56
     - and slot packing (the sources of release 1.3)
     - 8
     - +13.0
     - +5.10
     - 0

Sign-off's slack and electrical checks alone on run 55 passed, with setup
+34.1 ps and hold +3.1 ps. Run 56's worst setup paths are in the combiner
tree's carry-propagate sum (``root_carry`` to ``sum``), which the repairs did
not change.

Run 57 stopped at the partition's sign-off::

   FAIL  gatesim      0 of 2 items passed, 933 s
         fail synth/test=workload,seed=1: fails from seed3: %Error: segmenter.sv:494:
         Assertion failed in creekbed_tb.dut.u_message_path.u_segmenter.g_slot_check[0].slot_bound
   SIGNOFF FAIL lane (not signed off): 26 passed; failed: gatesim

The partition's gate-level runs simulate the top's RTL around the partition's
netlists from random start states. The segmenter's new slot checks were
disabled only by the synchronized reset, which a random start can hold
released before the first reset, so they fired at time 0 on a random slot
count. They now wait for a first reset, as the release queue's do, and every
top-level run passes from random starts (all eighteen with seed 3 and the
workload with seeds 1 to 3 and all ones). Run 58 started again from a clean
checkout.

Open
----

The clock root's unit bench was not updated with the divider's repair, so
``make check-units`` fails at the release commit ``ec53009``; commit
``bbc5492`` adds the synchronizer to its file list and checks the stop at the
third core edge instead of at the assertion. The race of the reset against the
release edge is argued from the RTL, and the unit bench checks only its
premise. The five new runs have not been run
on the netlists. A symbol that ends early at 273 blocks still loses the next
symbol's first message on the streams late in the set.
