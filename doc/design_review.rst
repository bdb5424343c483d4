Design review
=============

The plan was reviewed against the specification before any design work, by
working concrete cases through it and recomputing its budgets. Each finding
below gives the case that fails, its severity, the fix now in the
specification, and the testbench run or physical run that covers it.
Testbench runs are selected with ``+test=NAME``. A finding is fixed when its
fix is part of the specification and a named run covers it. It is open while
its covering run has not been made.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 27 20 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - A symbol of 273 blocks cut into sixteen messages of 17 and a tail of one leaves the tail closing 144 core cycles after its neighbour. The next symbol's first block then needs a slot 195 ns after the first release, when at most 7 of the 16 waiting messages have gone out, so 9 to 12 streams lose a 17-block message at each symbol boundary (about 3% of the data) with the window open.
     - serious
     - ``RB_COUNT`` per carrier, with the blocks of a symbol spread evenly over the fewest messages (273 gives one of 17 and sixteen of 16).
     - ``workload``, several back-to-back symbols of 273 blocks with contiguous sequence numbers and no drop
     - fixed
   * - R2
     - A lane that leads by exactly 512 subcarriers writes k + 512 into entry k in the same window in which the slowest lane writes k, before the read. With the launch at the pin edge and a read of one plus two cycles, a lead of 511 fails as well.
     - serious
     - Two flop stages in front of each alignment buffer, the read ahead of the write in each window, and a bypass from the flops, for an effective depth of 514.
     - ``skew``, leads of 0, 510, 511 and 512 exact against the model, 513 losing lock and locking again
     - fixed
   * - R3
     - The lanes share no reference for entry k. A reset released between two lanes' ``first`` markers starts lane 7 one symbol ahead of lane 0, and all combined subcarriers then sum different frequencies until the next reset. The markers are not stored with the data.
     - serious
     - Each lane locks to entry 0 at its next ``slot`` marker, marker entries are recorded per lane and compared at the read, and lock is lost on a lead over 512 or a disagreement and regained at the next slot.
     - ``lock``, reset released at each lane cycle between the markers with 300 subcarriers of skew, no output before the first common slot and an exact match after it
     - fixed
   * - R4
     - A core reset while beat 3 of an 8-beat frame waits on ``eth_tx_tready`` either drops ``eth_tx_tvalid`` without ``eth_tx_tlast``, so the MAC merges two messages into one frame, or lets the transmitter read slots that the core side is refilling.
     - serious
     - The transmitter finishes the started frame and empties its queue, and the core side releases nothing until a synchronized idle report. An ``eth_clk`` reset alone makes the core side discard its unreleased messages and wait.
     - ``core_reset`` and ``eth_reset``, a minimum-length reset at each ``eth_clk`` offset with ``eth_tx_tready`` low from beat 3, AXI4-Stream assertions and each frame against the model
     - fixed
   * - R5
     - Dropping the oldest unsent message reuses a slot whose descriptor has already crossed to ``eth_clk``. A frame then carries one message's header over another's payload, and the message is sent again later.
     - serious
     - A slot is reused only after the transmitter returns it over a Gray-coded pointer, and a new message is dropped when both of its stream's slots are busy.
     - ``window``, the window held low for three message times and opened at each ``eth_clk`` offset, each frame against the model and only gaps in sequence numbers
     - fixed
   * - R6
     - ``slot_tx_window``, an input on ``core_clk``, gates the transmitter on ``eth_clk``. This crossing is unsynchronized and not constrained, and it can send a message twice or lose it.
     - serious
     - The window is sampled on ``core_clk`` only and gates the release, which runs at most six messages ahead of the last one returned.
     - ``window``, closing the window with all slots full and checking frame start times against the bound in the specification, and the sign-off crossings check
     - fixed
   * - R7
     - A swap that exchanges two weight sets makes weights written once alternate with stale ones every slot. A write just before the first lane's swap reaches some lanes before their swap and others after it, so one update is split over two slots.
     - serious
     - Shadow, pending and active sets. The commit loads the pending set in all partitions in one cycle just after the last lane's ``slot``, and each lane loads its active set at its ``slot`` marker. No write is held back, and weight writes that arrive while a commit is armed are dropped (R16). Rounds of markers are counted from the alignment lock, since after a reset the first markers seen can belong to two slots (found by the ``lock`` run).
     - ``weights``, a single configuration checked over four slots, and updates and commits at each offset within 20 cycles of the first ``beam_slot`` with skewed lanes
     - fixed
   * - R8
     - At the top, 4,512 macro input pins each need 58 to 63 ps of hold at FF, while an LVT scan flop gives about 45 ps. Two buffers a pin (about 660 um2) and scan shift (about 200 um2) then exceed the 420 um2 that 7% allows.
     - serious
     - Each macro is clocked from the tree above the leaf of its launching flops (three levels for the alignment SRAMs, two for the packet buffer's write port), and scan chains are ordered by clock leaf once the tree is built.
     - hold-buffer area at the top by class and corner against 7% (Hold by path class). Run 11 had 9.2% and release 1.0 6.64%, with 3,541 cells on macro inputs, since the macros' clock pins arrived about 15 ps after their launching flops at FF. Release 1.1 (run 39) has 2.68%, with the alignment SRAMs clocked 13.6 ps early and 1,667 cells on macro inputs, most on the packet buffer's write port (Runs, Hold cell recovery)
     - fixed within the budget; the early clock achieved for the alignment SRAMs only
   * - R9
     - One source point per bump, on a 50 um pitch at about 1.5 W/mm2, drops 2.5 to 3% at the top alone, over its 2% share.
     - serious
     - Each bump is modelled as several points on the M9 straps under its 16 um pad, with the mesh carried up to M9.
     - sign-off ``ir`` at both levels with sources over the pad footprints; the partition drops 0.50% against its 1%, and the top's run has not yet reported
     - open
   * - R10
     - A matched delay at the root adds about 65 ps to the core path. The port buffer, the scan multiplexer and a 650 um trunk then take 420 to 450 ps with derates, which leaves less than 220 ps for a partition tree of 200 to 250 ps within 646 ps.
     - serious
     - No matched delay. ``lane_clk`` absorbs the divider's clock to output within its 765 ps, the partitions' lane trees get less padding, and the trunks use LVT clock buffers on M7.
     - insertion delay from the pin at SS after the first top clock tree (run 11): core_clk up to 589 ps at the top's registers and 627 ps inside the partitions, within 646 ps; lane_clk reaches the partitions 157 ps after core_clk, and the flat check of the lane tree against 765 ps is not yet run
     - open
   * - R11
     - Committing the configuration FIFO at ``tlast`` moves its Gray pointer by a whole message, and four releases in one cycle move the queue pointer by four. A synchronizer can then sample a value beyond the committed end and replay stale entries.
     - serious
     - Committed pointers step one entry per cycle of the writing clock, and releases come at most one every two core cycles.
     - ``crossing``, random clock phases with an assertion that no synchronized pointer passes the committed one
     - fixed
   * - R12
     - An RMA Write asks for a response that the block cannot send, the FIFO has no stated size, and a destination address filter reads a register that can only be written through that filter.
     - minor
     - Only Write_No_resp is accepted, the FIFO holds the largest accepted message, and there is no address filter because the MAC delivers only this block's frames.
     - ``parser``, every RMA kind, oversized, truncated and bad-FCS messages, back-to-back messages and a configuration in the first cycle after an ``eth_clk`` reset
     - fixed
   * - R13
     - Symbol 13 of slot n is combined after slot n + 1 has started on air, so the live slot IDs label its messages wrongly.
     - minor
     - IDs are latched at ``slot_sync``, bound at the combined ``slot`` marker and carried with each block, and a message takes the IDs of its first block. The two-entry queue of the first fix was later replaced by one register of latest IDs (R15).
     - ``workload``, header checks on the first and last symbols of a slot and on the 16-block messages against the model
     - fixed
   * - R14
     - The latency table leaves out the header writes, and the write mapping is unstated, which in its natural form takes up to 9 cycles. Rounding at exponent 1 can turn 511 into 256, which does not fit 9 bits, and a message of more than 17 blocks overruns its slot.
     - minor
     - Bank and column rotation by beam and a header row written at the close (12 cycles with 6 in reserve), saturating rounding, and the 17-block limit in the specification.
     - the latency monitor of ``make latency`` at the specified events, 10 core cycles for every block of the ``workload`` run, and unit cases of the model for rounding and the limit
     - fixed
   * - R15
     - The slot ID queue took its oldest entry at each combined ``slot`` marker. When ``slot_sync`` ran before the lanes sent, or lock was lost at a slot marker, older IDs stayed queued, and every later message carried the IDs of an earlier slot until the next reset.
     - serious
     - One register of latest IDs replaces the queue. Each ``slot_sync`` pulse overwrites it, and each combined ``slot`` marker copies it, taking the older IDs when a pulse falls in the same cycle. Interface, Segmentation states the order of ``slot_sync`` and the lane markers under which each message carries its own slot's IDs.
     - ``ids``, ``slot_sync`` running for two slots and more after reset before the lanes send, then a loss of lock at a slot marker and the relock, every header against the model
     - fixed
   * - R16
     - A commit waited for the next round of slot markers while weight writes were never held back, so the first writes of the next set, sent before that round ended, entered the pending set with the committed one. The controller could not see when the commit had been applied.
     - serious
     - Weight writes taken from the configuration FIFO while a commit is armed are dropped, and the commit is disarmed in the cycle of ``wgt_commit``, so the pending set holds exactly the writes made before ``COMMIT``. Interface, Weight sets bounds the time after which the controller may write the next set.
     - ``weights``, a set committed and followed at once by the start of the next set, which must be ignored, then the next set written after the bound and used from the slot after its own commit
     - fixed
   * - R17
     - A largest message formed one FIFO entry for each register and one for the address, more entries than beats, so the committed pointer fell behind the receive stream. A second largest message sent at once could find no room in the FIFO and was dropped with nothing to report it.
     - serious
     - Each received beat forms at most one entry of up to two register words, so the committed pointer keeps pace with the stream, and the FIFO holds two largest messages and the pointer round trip. Any number of largest messages can follow each other with no idle cycle.
     - ``parser``, two and then four or more largest messages back to back with no idle cycle, all applied, and the configuration unit bench
     - fixed
   * - R18
     - A reset of one side cleared its crossing pointer in one cycle, so several Gray bits changed together. The other side could sample the cleared pointer before it saw the reset, and read a stale entry or start a stale message.
     - serious
     - Each crossing pointer is held when its domain enters reset and cleared only after the other side has acknowledged through a synchronizer, and each domain's reset is extended inside the block until then. The minimum reset length is kept and derived again in the specification, Resets.
     - assertions on the crossing pointers in the RTL (one Gray bit a clock edge, reset included, and no read of a pointer that has not been acknowledged), ``resets``, one-sided resets at each phase against traffic in both crossings, and the message and configuration unit benches
     - fixed
   * - R19
     - At 16-block messages the transmit stream needs ``eth_tx_tready`` high 25.4% of the time, not 25%, and after the window has been low for 1 us the backlog needs tready well above 60%, so messages were dropped while both stated limits held.
     - serious
     - One joint limit replaces the two. Every interval of one message set's time must hold, in cycles with tready high and the window open, the set's 128 beats and the transmitter's overhead for a set. Interface, Transmit limit states it, and the specification, Transmission window derives it.
     - ``mac_limit``, sustained traffic over several symbols exactly at the limit, once with the window always open and tready at the least share and once with a long window low time in each set and tready high otherwise, no gap in any SEQ_ID and every frame against the model
     - fixed
   * - R20
     - A lane that sent one subcarrier more before its slot 3 marker made the markers disagree, and its own marker, which came a few cycles after the loss of lock, locked it on slot 3 while the other lanes locked on slot 4. With 144 words a slot the lead stayed under 513 and the markers agreed, so every later combined subcarrier added two slots until a reset. A core reset released between two lanes' markers did the same when a slot held 512 words or fewer.
     - serious
     - After reset and after a loss of lock, the lanes lock only at ``slot`` markers that follow a ``slot_sync`` pulse, and wait for the next pulse when any lane has presented a marker since the last one. The specification, Alignment buffers and lock, gives the rule and Interface, Segmentation the order of pulses and markers that it relies on.
     - ``ids``, a late ``slot`` marker on one lane after a loss of lock, every header and payload against the model, and the combiner unit bench (``late_marker``, ``late_nosync``, ``reset_short`` and ``reset300``)
     - fixed

Section ID per stream (release 1.2)
-----------------------------------

The plan of release 1.2's change had the four faults below, each shown by
its failing case before the ECO was made. Their runs use the patched copy of
the sources that make writes under the build folder, and the physical checks
run on the ECO'd top (the level ``creekbed_section_id``) with the sign-off
configuration ``signoff/creekbed_section_id.toml``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 27 20 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - E1
     - A clock gate inferred for each new 12-bit register would have its test enable tied low. Copied into the layout, it stays closed in shift, because the write decode that opens it comes from scan flops, and every chain that holds a new flop fails the scan shift. A new flop hung on the nearest leaf can also end up behind another register's gate, and a chain that changes tree without a lockup latch loses a bit at the crossing.
     - serious
     - The released synthesis script, run on the patched RTL for the reference netlist, builds the 192 new flops with hold multiplexers, as it builds ``EAXC_ID``, since both banks have a late enable. Its clock-gating report counts 1,630 gates, as in release 1.1, and the ECO adds no clock gate. Each new flop is a scan flop on the ungated ``core_clk`` leaf of the nearest register whose leaf reaches the core clock root through buffers only, at most three new flops a leaf, and it follows that register in its chain. No chain changes tree, so no lockup latch is needed.
     - scan shift simulation through every chain of the ECO'd netlist (``scan-sim-creekbed_section_id``), sign-off equivalence against the reference netlist, and the frozen clock tree comparison with the 192 added sinks listed
     - fixed
   * - E2
     - The ``parser`` run writes 0x0080 and 0x0084 as addresses beyond the map. A bank placed right after ``EAXC_ID`` would take them as ``SECTION_ID[0]`` and ``SECTION_ID[1]``, byte 27 of those streams would change, and the released bench would fail on a correct design.
     - serious
     - The bank starts at 0x0100, which no released run writes, and 0x0080 to 0x00FC stay outside the map.
     - every released bench run, unchanged, on the patched RTL and the ECO'd netlist, and ``section_id`` writing across 0x013C and 0x0140
     - fixed
   * - E3
     - The registers that change are the packet buffer's write data bits of header word 3, which end the top's worst setup paths. Copying their whole cones from the reference netlist would rebuild about 1,300 rotation multiplexer cells in the crowded east strip and load the shared select nets, and with every released cell locked no repair would be left.
     - serious
     - The section-ID term enters each of the 96 patched cones on its header leg. Where the cone ends in an AO221, a new AO21 merges the term with the header and close leg in front of input C. Where it ends in an AO32, whose header and close legs are 0 for that bit, the gate is widened to an AO322 with the term as its third product. The block terms keep their gates and depth.
     - the ECO stage's endpoint report, with setup and hold of the 96 endpoints on extracted wires as released in 1.1, after placement, after routing and at the end, and the slack check of the ECO's sign-off
     - fixed
   * - E4
     - A test that writes every ``SECTION_ID`` as 0 or as all ones passes a swapped carrier and beam index, a decode that aliases two registers, and swapped nibbles. The plan of the change also gave the tagged field as bytes 30 and 31 whole, while the lower half of byte 31 holds ``startPrbu[9:8]``.
     - serious
     - A run that gives every stream a different ID with three unequal nibbles, written singly and as 16-word messages between slots and in mid-traffic, over tagged and untagged frames with ``startPrbu`` of 256 or more, every header checked against the model. With the tag the field is byte 30 and the upper half of byte 31 (Interface, IQ-data messages).
     - ``section_id``, and the mutants check of the ECO's sign-off on the new code
     - fixed

Port repairs (release 1.3)
--------------------------

The repairs of release 1.3 change the release rule, the slot rule, the lane
clock divider and the reset timing of ``slot_sync``, so they were reviewed in
the same way by one reader who had only the requirements, the specification
and the interface, the RTL and its changes. The reader drove the message path
with a random bench of its own (short symbols, every ``RB_COUNT``, ``tready``
from 12% to 100%, window, ``CONTROL`` and ``VLAN`` changes, loss of lock, and
core and eth resets of 16 to 24 ``eth_clk`` cycles), about 100,000 frames of
which 7,000 were packed behind another message, and found no RTL fault. Four
document faults were shown.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 27 20 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - P1
     - At 273 blocks with the window open 700 of every 2,304 core cycles and ``tready`` high, ``CONTROL`` at 0 only while block 5 of a symbol passes. The open message closes with 5 blocks in 3 rows, the next opens with 17 planned blocks, finds the other slot held by the window and no room behind the short one, and all 16 streams lose blocks 6 to 22, which were combined with ``CONTROL`` at 1, while the limit holds.
     - serious
     - The rows of each bank are a pool shared by its eight streams, taken one at a time as a message's data reach them, so the streams sent first in a set lend their rows to those sent last. Messages keep their planned boundaries through discarded blocks, so a ``CONTROL`` change moves no later close (Interface, Segmentation). Interface, Transmit limit asks that early closes lie at least T apart (Specification, Transmission window).
     - ``early_close``, ``cut_symbol``, ``control_gap`` and ``control_short`` runs; message path unit bench, early-close cases and sweeps
     - fixed
   * - P2
     - A core reset asserts while the frames of a set go out back to back. The transmitter reads a message at each ``eth_clk`` edge until it sees the reset, so with one-beat frames four or five frames that had not finished at the assertion are sent whole after it, and with two-beat frames three. The frames are whole and in order, but a fixed count of started messages does not hold.
     - minor
     - Interface, Resets and Specification, Resets give no count: the messages that the transmitter has started are finished, and the other released messages are discarded.
     - none beyond the documents
     - fixed
   * - P3
     - At ``RB_COUNT`` 34, the first message after the idle report of a core reset starts at block 5 with 17 blocks, not with the 12 that remain of its planned message.
     - minor
     - Messages keep their planned boundaries through discarded blocks, so that message holds the 12 blocks that remain (Interface, Segmentation).
     - the testbench's planned-boundary check in slots with ``CONTROL`` writes, which discard blocks in the same way; no run takes a core reset inside a symbol
     - fixed
   * - P4
     - After a reset of 16 ``eth_clk`` cycles the link between the two sides is up again 8.5 to 9.0 ``eth_clk`` cycles after an eth reset is released and 4.4 to 4.7 after a core reset, because each side's part of the handshake runs only outside its own reset, while Specification, Resets said that it completed before the release.
     - minor
     - Specification, Resets gives these figures and that the transmitter releases nothing before.
     - none beyond the documents
     - fixed
