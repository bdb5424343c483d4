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
     - The window is sampled on ``core_clk`` only and gates the release, which runs at most one message ahead of the one being sent.
     - ``window``, closing the window with all slots full and checking frame start times against the bound in the specification, and the sign-off crossings check
     - fixed
   * - R7
     - A swap that exchanges two weight sets makes weights written once alternate with stale ones every slot. A write just before the first lane's swap reaches some lanes before their swap and others after it, so one update is split over two slots.
     - serious
     - Shadow, pending and active sets. The commit loads the pending set in all partitions in one cycle just after the last lane's ``slot``, and each lane loads its active set at its ``slot`` marker. No write is held back. Rounds of markers are counted from the alignment lock, since after a reset the first markers seen can belong to two slots (found by the ``lock`` run).
     - ``weights``, a single configuration checked over four slots, and updates and commits at each offset within 20 cycles of the first ``beam_slot`` with skewed lanes
     - fixed
   * - R8
     - At the top, 4,512 macro input pins each need 58 to 63 ps of hold at FF, while an LVT scan flop gives about 45 ps. Two buffers a pin (about 660 um2) and scan shift (about 200 um2) then exceed the 420 um2 that 7% allows.
     - serious
     - Each macro is clocked one buffer level above the leaf of its launching flops, about 30 ps early, and scan chains run from later-clocked to earlier-clocked flops.
     - hold-buffer area at the top by class and corner against 7%; the first routed top (run 11) has 9.2%, most of it added by the clock tree stage, so the miss stands
     - open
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
     - Committed pointers step one entry per cycle of the writing clock, and releases come one per core cycle.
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
     - IDs are latched at ``slot_sync`` into a two-entry queue, bound at the combined ``slot`` marker and carried with each block, and a message takes the IDs of its first block.
     - ``workload``, header checks on the first and last symbols of a slot and on the 16-block messages against the model
     - fixed
   * - R14
     - The latency table leaves out the header writes, and the write mapping is unstated, which in its natural form takes up to 9 cycles. Rounding at exponent 1 can turn 511 into 256, which does not fit 9 bits, and a message of more than 17 blocks overruns its slot.
     - minor
     - Bank and column rotation by beam and a header row written at the close (12 cycles with 6 in reserve), saturating rounding, and the 17-block limit in the specification.
     - ``workload`` latency figure ``rb_latency_cycles`` at message ends, and unit cases of the model for rounding and the limit
     - fixed
   * - R15
     - The slot ID queue takes its oldest entry at each combined ``slot`` marker. If ``slot_sync`` runs before the lanes send, or lock is lost at a slot marker, the queue holds an older slot's IDs, and every later message carries the IDs of an earlier slot until the next reset.
     - serious
     - Not yet decided. One way is to take the newest IDs at each marker and drop older ones, and to state the order of ``slot_sync`` and the lanes' markers.
     - no run yet; a directed run that starts ``slot_sync`` well before the lanes is needed
     - open
   * - R16
     - A commit waits for the next round of slot markers, and shadow writes are never held back, so the start of the next weight set before that round ends is copied into the pending set together with the committed one. The controller cannot see when the commit has been applied.
     - serious
     - Not yet decided. Interface, Weight sets states the present rule (writes that reach the shadow set before the commit is applied are part of it). A closed period after ``COMMIT``, or a status the controller can see, would remove the case.
     - ``weights`` shows the present rule; a run that starts the next set right after ``COMMIT`` is needed
     - open
   * - R17
     - A second largest configuration message that follows the first at once may not fit in the FIFO, because the committed pointer advances one entry per ``eth_clk`` cycle, and it is dropped with nothing to report it.
     - serious
     - Not yet decided. The FIFO was sized so that two largest messages back to back fit, which no run has shown at that size, and a sender of longer bursts must leave idle cycles, as Interface, Configuration messages says. Sizing the FIFO for two messages and the pointer round trip, with at most one entry per beat, would remove the rule.
     - ``parser``, back-to-back messages; a sustained burst run is needed
     - open
   * - R18
     - A reset of one side clears its crossing pointer in one cycle, so several Gray bits change together. The other side can sample the cleared pointer before it learns of the reset, and read a stale entry or start a stale message.
     - serious
     - Not yet decided. One way is to hold each pointer through its own reset until the other side has acknowledged, within the minimum reset length.
     - ``core_reset``, ``eth_reset`` and ``resets`` pass in zero-delay simulation, which cannot show the case; a run with a delayed synchronizer or a proof is needed
     - open
   * - R19
     - At 16-block messages the transmit stream needs ``eth_tx_tready`` high 25.4% of the time, not 25%, and after the window has been low for 1 us the backlog needs tready well above 60%, so messages are dropped while both stated limits hold.
     - serious
     - Not yet decided. A joint limit for the window's low time and tready, derived from 128 beats per set of messages, should replace the two separate ones in the specification.
     - no run yet; a sustained run at that joint limit is needed
     - open
