Specification
=============

Creekbed-UPA combines the uplink beams of sixteen antennas and sends them to
the fronthaul as eCPRI IQ-data messages. A 64T64R radio unit carries four of
these blocks. Frequency-domain samples arrive from the digital front end on
eight lane buses of two antennas each. Each lane is weighted for each beam
in a hardened partition, and the top sums the eight partial beams,
compresses each resource block to 9-bit block floating point, builds the
messages and hands them to the MAC on a 512-bit AXI4-Stream. Configuration
arrives as eCPRI remote memory access messages on the MAC's receive stream.
The block is built in ASAP7 and its core runs at 1474.56 MHz.

Ports, message formats, registers and arithmetic are defined in Interface,
which is normative. This specification gives the architecture behind them,
its budgets, and the floorplan and clock trees.

Levels and names
----------------

The design has two levels. The names below are used by the sign-off limits
and must not change.

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - sign-off name
     - planned size
     - signal routing
   * - partition
     - ``lane``
     - ``u_lane0`` to ``u_lane7``
     - ``lane``
     - 32,000 cells
     - M2 to M6
   * - top
     - ``creekbed``
     - one
     - ``creekbed``
     - 35,000 cells and 32 macros
     - M2 to M7

The parameter ``BEAMS`` gives the beams per carrier. It is planned at 4 and
the design accepts 2 to 4. It sets the number of streams (four carriers times
``BEAMS``) and the width of the beam data (32 bits a beam). At 2 beams the
block loses about two fifths of its cells. The first synthesis counts both
levels, and ``BEAMS`` is then set to the value whose size is nearest the plan.
All figures in this specification are for ``BEAMS`` = 4.

The top holds two kinds of macro from the platform. Both are reached only
through the wrappers ``sram_256x128`` and ``regfile_128x64``. The platform's
own simulation models do not match the macros (the 256x128 model ORs a write
into the old word, and the 128x64 model has one clock and no mask), so the
testbench uses the project's models in ``tb/macros``. The macros' Liberty
views are typical only, and timing and power figures that rest on them are
estimates.

.. list-table::
   :header-rows: 1

   * - macro
     - use
     - count
     - size (um)
     - ports
   * - ``fakeram_256x128``
     - alignment buffers
     - 16
     - 16.72 x 84.0
     - one port, 218 ps clock to output, 50 ps setup and hold
   * - ``fakeregfile_128x64``
     - packet buffer
     - 16
     - 8.36 x 33.6
     - write port on one clock with a bit mask, read port on another

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - period
     - source
     - domain
   * - ``core_clk``
     - 1474.56 MHz
     - 678.168 ps
     - SoC PLL, pin at the northeast corner
     - beam weighting in the partitions and all top logic but the Ethernet side
   * - ``lane_clk``
     - 491.52 MHz
     - 2034.505 ps
     - ``core_clk`` divided by 3 at the clock root
     - lane bus capture in each partition
   * - ``fe_lane_clk``
     - 491.52 MHz
     - 2034.505 ps
     - ``lane_clk``, forwarded from a pin on the south edge
     - the front end, which launches the lane buses on it
   * - ``eth_clk``
     - 322.265625 MHz
     - 3103.030 ps
     - MAC, pin on the east edge
     - Ethernet transmit and receive, packet buffer read port, configuration FIFO write side
   * - ``scan_clk``
     - 100 MHz
     - 10 ns
     - tester, pin at the northeast corner
     - all flops in shift

The clock root (``clock_root``) sits at the northeast corner. It holds three
clock multiplexers, ``u_core_mux``, ``u_lane_mux`` and ``u_eth_mux``, which
select ``scan_clk`` while ``scan_mode`` is 1, and the divide-by-3 counter. The
counter runs on the core root. The top's synchronized core reset asserts
without a clock edge, so a two-flop synchronizer (``u_stop_sync``) takes it
onto the core root before it stops the counter. ``lane_clk`` therefore stops
low at the third ``core_clk`` edge after ``core_rst_n`` asserts, after a whole
pulse, and restarts in a fixed phase. The counter rests at 2
while stopped, so its first rising edge still comes on the third edge after
the synchronized reset is released. ``scan_mode`` clears the counter and the
synchronizer, which keeps them out of the scan chains. Its output register
drives ``u_lane_mux`` directly, because
``lane_clk`` is defined as a generated clock at that multiplexer's output.
Each rising edge of ``lane_clk`` comes with a rising edge of ``core_clk``.
Only rising edges are used, and the high time of ``lane_clk`` is one core
period.

``fe_lane_clk`` is a generated clock on its output port. The lane buses are
timed against it at the pin, and its path is balanced against the lane
capture registers in the partitions (see Clock trees).

``lane_clk`` and ``core_clk`` are synchronous and are timed both ways.
``eth_clk`` is asynchronous to both. It crosses only through the packet
buffer, the configuration FIFO and the reset handshakes, each with Gray-coded
pointers or single-bit flags and two-flop synchronizers (``sync_2ff``).
``slot_tx_window`` is an input on ``core_clk`` and is not used in the
``eth_clk`` domain.

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_mode``
     - ``scan_en``
     - clocks
   * - ``func``
     - 0
     - 0
     - ``core_clk``, ``lane_clk`` from the divider, ``eth_clk``
   * - ``shift``
     - 1
     - 1
     - ``scan_clk`` on all trees

In ``shift`` the resets are held off to let the chains reach all flops. At the
partition level the shift clock is also named ``scan_clk`` and is created on
the partition's ``core_clk`` and ``lane_clk`` ports. Setup uncertainty is 3%
of each period (20.3 ps on ``core_clk``, 61.0 ps on ``lane_clk``, 93.1 ps on
``eth_clk``) and hold uncertainty is 8 ps, in both modes. Setup and hold are
met at SS (0.63 V, 100 C) with 5% OCV, and hold also at TT and FF.

Data path
---------

Lane capture and 3:1 transfer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane bus brings one 64-bit word a lane clock, one subcarrier of two
antennas, with the four 100 MHz carriers interleaved in fixed order (see
Interface, Lane bus). The partition captures the word on ``lane_clk`` in flops
next to its south pins, and flips a lane-domain toggle for each valid word.
The core side registers the toggle, and a change against its previous value
marks a new word, which is taken from the capture registers. Because the two
clocks are synchronous and edge-aligned, this 3:1 transfer needs no
synchronizer. Both directions are timed as single-cycle paths at the core
period, and they run register to register with no logic between.

Beam weighting
~~~~~~~~~~~~~~

Each partition has three pipelined complex multipliers (16-bit samples,
12-bit weights) at the core clock. They compute the 2 x ``BEAMS`` products of
a subcarrier in three core cycles, which uses 8 of the 9 multiplier slots at
4 beams. For each beam the two antenna products are added, rounded and
saturated to 16-bit I and Q as Interface, Beam computation defines. A
partition therefore sends 128 bits a subcarrier on ``beam_data``, with the
word's markers, a fixed number of core cycles after the lane edge that
captured it.

Weight sets and commit rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each partition holds 32 complex weights (carrier, beam, antenna) in three sets
of flops, named shadow, pending and active. A weight write goes to the shadow
set whenever no commit is armed. A write of ``COMMIT`` arms a commit at the
top, which is applied at the end of the next round of slot markers, in the
core cycle after the last of the eight lanes has presented its ``beam_slot``
word. It then loads the pending set from the shadow set in all eight
partitions in the same cycle. Rounds are counted only while the alignment
buffers hold a common lock, and the first round ends when that lock is taken.
After a reset released between two lanes' markers, the first markers seen
belong to two slots, and a round counted from reset would split a commit over
two slots. Each partition loads its active set from the pending set at the
word that carries ``slot`` in its lane stream.

Each combined subcarrier is therefore computed with weights of a single slot,
whatever the skew between lanes. Weights that are written once stay in use,
because no set is ever exchanged.

While a commit is armed, the configuration block drops the weight writes that
it takes from the FIFO, and it writes the other registers as usual. The
commit is disarmed in the cycle in which ``wgt_commit`` is asserted. Without
this rule the first writes of the next set, sent before the round of markers
ends, would be copied into the pending set with the committed one. The writes
are dropped rather than held back, because holding them would stop the FIFO,
and every register write behind them, for up to a slot. The controller must
therefore wait until the commit has been applied before it writes the next
set, and the bound on that wait, with the outcome of a commit that meets a
write or a ``slot`` word in one cycle, is given in Interface, Weight sets.

All partitions receive the same weight-write bus except ``wgt_valid``, which
is separate for each lane. The bus is registered at the configuration block
and again at the partition's inputs, because it crosses most of the die.

Alignment buffers and lock
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane writes its beam words into a separate alignment buffer, made of two
``fakeram_256x128`` macros that give 512 entries, behind two flop stages that
hold the lane's two newest words. Because each macro has a single port, the
read comes before the write within each three-cycle window. The combiner takes
a word from the flop stages when it has not yet reached the macro. The
effective depth is thus 514 entries, and a lane can lead the slowest lane by
512 subcarriers without overwriting an entry that has not been read.

A lane locks when it writes a ``slot`` marker into entry 0, and from then on
it writes each word into the next entry. Each lane records the entries that
hold its ``first``, ``last`` and ``slot`` markers, and the combiner checks at
each marker it reads that all eight lanes agree. Lock is lost when a lane
leads by more than 512 subcarriers or when the markers disagree. Each lane
keeps only the latest entry of each kind of marker, so the skew between lanes
must also stay below one symbol. A symbol holds 48 lane words per resource
block, so this is longer than the 512-subcarrier limit whenever ``RB_COUNT``
is 11 or more; with fewer blocks the symbol length is the tighter limit. The combiner
then discards the partial resource blocks, the open messages of all streams
are discarded, and the lanes lock again. Finished messages that have not yet
been sent keep their rows and are sent whole. Only the rows of the discarded
messages are freed. Nothing is combined until all eight
lanes have locked.

After reset and after a loss of lock, the lanes lock only at ``slot`` markers
that follow a ``slot_sync`` pulse. If any lane has presented a ``slot`` marker
since the last pulse, or since reset when no pulse has come yet, every lane
waits for the next pulse and locks at its first marker after it. Otherwise the
lanes lock at their next markers. The order of ``slot_sync`` and the lane
markers that Interface, Segmentation requires puts every lane's marker of a
slot between the pulse of that slot and the next one, so all eight lanes lock
on the same slot. A missing pulse delays the relock by one slot.

Without this rule a lane whose marker arrives just after a loss of lock, or
just after a reset is released, locks on that slot while the others lock on
the next. When a slot holds 512 lane words or fewer, neither the lead limit
nor the marker check sees this, and every combined subcarrier then adds two
slots until the next reset.

The control (``align_control``) keeps two flags. One is set by each pulse and
cleared by any lane's marker, and at a loss of lock it is copied into the
second, which enables locking. A pulse sets both, and a marker presented in
the cycle of the loss counts as seen. Each lane holds its own copy of the
enable flag, so that no wire from the control lies ahead of the read
schedule. The pulse passes one register in the combiner, well within the 11
core cycles by which it leads the first marker of its slot at the combiner's
inputs.

Combining and compression
~~~~~~~~~~~~~~~~~~~~~~~~~

When all lanes have written subcarrier k, the combiner reads entry k from the
eight buffers and adds them for each beam component in a pipelined tree,
giving 19-bit sums. The tree's root is at the east end of the combiner band,
next to the segmenter.

The compressor holds the twelve subcarriers of a resource block for each
carrier and beam, takes the exponent from their largest magnitude, and writes
9-bit mantissas in block floating point (O-RAN method 1), 28 bytes for each
resource block and beam. Its rounding saturates, and a value of 511 at
exponent 1 gives 255 rather than 256. The exact rule is in Interface,
Compression.

Segmentation
~~~~~~~~~~~~

The segmenter builds one message stream for each carrier and beam, 16 streams
in all, each with an eAxC ID and a sequence number, and from release 1.2 with
a section ID. A message holds a 32-byte header (36 bytes with the VLAN tag)
and up to 17 resource blocks, at most 512 bytes in all. The header holds the
Ethernet header, the eCPRI common header, the eCPRI IDs, the O-RAN radio
application header and one section header, laid out as in Interface, IQ-data
messages.

From release 1.2 the first 12 bits of the section header carry the section ID
that the distributed unit's control plane has given the stream's eAxC, so that
a receiver can match every message to its control-plane section. The value is
taken from ``SECTION_ID[s]`` when the message opens, as the eAxC ID is, and
the message keeps it until it is sent. Release 1.1 sends section ID 0, and a
receiver that matches sections drops its messages whenever the control plane
has numbered the section otherwise.

A message never crosses a symbol. The resource blocks of a symbol, set for
each carrier by ``RB_COUNT``, are split evenly over the fewest messages that
hold at most 17 blocks each. The 273 blocks of a 100 MHz carrier at 30 kHz
give one message of 17 blocks and sixteen of 16. An even split keeps short
tail messages from taking the rows that the next message needs at a symbol
boundary.

Frame, subframe and slot IDs are latched from the north inputs at each
``slot_sync`` pulse into one register of latest IDs, which a later pulse
overwrites. The combined stream copies that register at each of its ``slot``
markers, and the IDs travel with each resource block of that slot. A message
carries the IDs of its first block, and the symbol ID is counted from the
``slot`` marker at each ``first`` marker. A symbol that is still being combined
after the next slot has begun on air is therefore labelled with the slot it
belongs to.

The register is not a queue, so it cannot fall behind. A pulse that comes
while no lane sends, after a reset or during a loss of lock, only replaces the
IDs, and the next combined marker still takes the IDs of its own slot. This
depends on the order of ``slot_sync`` and the lane markers that Interface,
Segmentation requires. The 64 core cycles that it asks after the last lane's
marker cover the path from the lane pins to the segmenter, which is L_IN (see
Latency) and about ten more cycles for the alignment read, the combiner tree
and the compressor's input stage.

Packet buffer
~~~~~~~~~~~~~

The packet buffer holds 16 KB in sixteen ``fakeregfile_128x64`` macros, in two
banks of eight side by side, which gives 256 rows of 64 bytes. Beams 0 and 1
use bank 0 and beams 2 and 3 use bank 1, so each bank's 128 rows serve eight
streams (with ``BEAMS`` = 2, one bank serves all eight). The rows of a bank
are a pool that its streams share. A message takes its first row when its
first block arrives and each further row when its data reach it, and a row
is free again once its message has been returned (Interface, Packet buffer,
release and transmission). The streams whose frames leave first in a set
therefore free rows that the streams sent last can fill, and a short message
that a symbol cut before ``RB_COUNT`` blocks or a ``CONTROL`` change leaves
costs only the rows that it holds. The first column of a message is rotated
by beam, so the four beams of one resource block land on different macros and
are written in the same cycle. The header row is written when a message
opens, with its addresses, IDs and sequence number, and its payload size and
block count are written when it closes. The write port runs on ``core_clk``
and the read port on ``eth_clk``.

Each bank keeps a map of its free rows, a link table of 128 entries of 7 bits
that gives the row after each row of a message, and one spare row for each of
its streams. A bank grants a spare at most every other core cycle, the lowest
free row to the next stream without one in turn. A message opens on its
stream's spare and takes the spare again at each new row, writing the link
from the row before. A returned message's rows are walked back into the free
map one a core cycle along the links, and so are the rows of a message that is
dropped at a new row. The link table is written on ``core_clk`` before its
message finishes and read on ``eth_clk`` only for released messages, so it
crosses like the release descriptors (Timing exceptions).

While the window has been closed for a whole interval T, which breaks the
transmit limit, a stream holds at most two messages, so that the backlog that a
closed window leaves stays that of two messages a stream.

Release and transmission
~~~~~~~~~~~~~~~~~~~~~~~~

``slot_tx_window`` is sampled on ``core_clk`` only. While it is 1, finished
messages are released in the order in which they finished, at most one every
two core cycles, as long as at most six released messages have not been sent
completely. A message counts as unsent until its return has reached the core
side. A release moves the queue's 3-bit Gray-coded pointer by one, and
that pointer crosses to ``eth_clk``, where the transmitter reads the released
descriptors from a store of eight.

The descriptor of the next release is written into the store entry that the
release will publish in every cycle before it, and a release waits until that
entry holds it. A core reset that asserts at a release edge can let the pointer
step or hold, but a step publishes only a descriptor that is already in place,
so the transmitter never reads a row that the core side is refilling. Six
unsent messages keep the transmitter busy through the pointer round trip, which
takes about 5.5 ``eth_clk`` cycles for every two frames, even when every frame
is one beat long. The transmitter starts the next frame in the cycle in which
a one-beat frame's header comes back from the macros.

The transmitter sends each released message whole, as one frame of at most
8 beats of 64 bytes. It reads the first row that the descriptor gives and each
later row from the link table. After the last beat it returns the message
through a second Gray-coded pointer, and the walker frees the message's rows
one a core cycle from the cycle after the return is counted. No row is reused
before its message has been returned, and the transmitter reads only rows of a
message that has finished. When a message needs a row and its stream has no
spare, the message is dropped whole, its rows go back to the bank, and its
sequence number is used all the same. While the MAC, the window and the early
closes keep to Interface, Transmit limit, the rows never run out
(Transmission window).

Configuration parser and FIFO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The parser reads the receive stream on ``eth_clk`` without stalling it. It
accepts eCPRI remote memory access requests of kind Write_No_resp only,
because the block has no path on which to send a response. The destination
address is not checked, because the MAC delivers only this block's frames. The
accepted format is given in Interface, Configuration messages.

Each accepted request becomes one address entry and then data entries of up to
two register words, and each received beat forms at most one entry. A message
is committed only at its ``tlast`` with ``eth_rx_tuser`` at 0, and only if it
fits in the free space. Anything else is dropped whole. After a commit, the
write pointer steps one entry per ``eth_clk`` cycle, so that its Gray code
changes by one bit at a time. Because no message has more entries than beats,
the entries still waiting for the committed pointer never exceed one largest
message, however closely the messages follow each other. The core side takes
one entry per core cycle, 4.6 entries per ``eth_clk`` cycle, so the FIFO never
backs up behind the core side.

A second message can arrive whole while the entries of the first are still
being committed, read and returned across the clocks. The FIFO therefore
holds two of the largest messages and the entries written during the pointer
round trip, and a stream of largest messages back to back is never dropped.

.. list-table::
   :header-rows: 1

   * - term
     - entries
   * - largest message, L = 64, with or without the VLAN tag
     - 9
   * - the next message of that size, back to back
     - 9
   * - pointer round trip, one entry per ``eth_clk`` cycle (a committed entry shows as free at most 10.3 ns later, six ``core_clk`` and two ``eth_clk`` edges)
     - 4
   * - least depth, the sum of the three
     - 22
   * - depth built
     - 24

The pointers count over 48 values in a cyclic part of the Gray code, so every
step, the wrap included, changes one bit.

On ``core_clk`` the configuration block decodes the register map (Interface,
Register map) and drives the weight-write bus and the header fields of the
segmenter.

Release 1.2 adds the sixteen ``SECTION_ID`` registers of 12 bits beside
``EAXC_ID``, 192 flops on ``core_clk`` cleared by the core reset. The bank
starts at 0x0100 rather than at 0x0080, right after ``EAXC_ID``, because the
``parser`` run writes 0x0080 and 0x0084 as addresses past the end of the map
and must pass unchanged on release 1.2. The packet buffer's write logic selects
the open carrier's section IDs beside its eAxC IDs. The only released
registers whose next state changes are the 96 write data bits of header word 3
that hold the section ID, with and without the VLAN tag. No pipeline stage is
added, so the latency is that of release 1.1. Release 1.2 made the change as
a functional ECO on the routed top of release 1.1. From release 1.3 it is part
of the sources, from which the top is laid out.

Latency
-------

The specification fixes the latency at no more than 18 core cycles from the
last lane's write of a resource block's final subcarrier into its alignment
buffer to that block's compressed samples in the packet buffer. The figures
below are budgets, since the RTL sets the exact length of each step.

.. list-table::
   :header-rows: 1

   * - step
     - core cycles (budget)
   * - last write seen by the combiner, read started
     - 1
   * - alignment macro read and capture
     - 2
   * - combiner tree and the wire across the die
     - 3
   * - exponent, shift and round
     - 2
   * - packing into 64-bit words
     - 1
   * - packet buffer writes, four beams on separate macros
     - 2
   * - header row at a message close
     - 1
   * - total
     - 12
   * - reserve against the bound of 18
     - 6

The RTL takes exactly 10 core cycles over this interval, for every resource
block of every carrier and beam. The interval runs between two ``core_clk``
edges. It starts at the edge at which the word of the last lane to deliver the
block's final subcarrier (subcarrier 11 of the block on its carrier) is loaded
into the entry register of that lane's alignment buffer. This is the edge that
samples the partition's ``beam_valid`` high. The entry register is taken as the
write into the buffer, and not the macro write, because the combiner reads the
last lane's word from the flop stages. Its macro write comes three edges later
and lies off the path to the packet buffer.

The interval ends at the edge at which the packet buffer macros write the
block's compressed bytes. Each beam's 28 bytes are seven 4-byte units at the
block's offset in its message, which fall into four 64-bit words on four
different macros of the beam's bank, over one row or two. The four beams use
all 16 macros, and every one of the 16 words is written at the same edge, so
that edge is the write of the last word of each beam. The header's payload size
and block count are written later, when the message closes, and are not part
of the interval.

.. list-table::
   :header-rows: 1

   * - step in the RTL
     - core cycles
   * - entry register, read of the flop stages, marker check and read capture
     - 3
   * - combiner tree to the carry-propagate sum
     - 3
   * - exponent and shift, then mantissas and packing into the compressed block
     - 2
   * - packet buffer write register and macro write
     - 2
   * - total
     - 10

A monitor, ``tb/latency_monitor.sv``, takes the interval in the workload run. It
is bound to the ``lane`` partitions, whose ``beam_valid``, ``beam_first`` and
``beam_slot`` outputs give the entry register loads and the carrier and
subcarrier of each word, and to the ``fakeregfile_128x64`` macro models, whose
write ports give the end edges. Counting starts at each lane's first ``slot``
word after reset, where the buffers lock. An edge that writes the packet
buffer is a block write when every byte mask covers whole 4-byte units,
because every header write holds a word whose mask splits a unit. Each block
write is paired with the oldest block, over all carriers, whose final
subcarrier has entered all eight buffers and which has not yet been written.
The write address is not read, so the rows may be placed in any way. The
monitor fails the run when a block takes more than 18 cycles or another number
than the first block, when it is written before its last lane's entry or with
other than 16 words, or when blocks are left unwritten at the end. At the end it prints ``FIGURE rb_latency_cycles`` with
the value. Both modules keep their names in the synthesized and final
netlists, where the partitions stay RTL and the macros keep their models, so
the monitor can measure a netlist in the same way. It gave 10 cycles for all
3,276 blocks on the top's final netlist of run 26, from three random start
states and from all ones, in a build from the sign-off command's gate-level
simulation files. No make target repeats that run.

The bench that sign-off runs must not reach inside the design, and a ``bind``
counts as doing so. The monitor is therefore compiled only into a build of its
own, ``make latency``, which runs the workload on the RTL in CI and in ``make
signoff`` (see Testbench, Figures). The gate-level runs of the sign-off bench
do not carry the monitor. The sign-off bench keeps a figure taken at the
pins, from the lane clock edge that samples the last lane's final subcarrier
of a message's last block to the ``eth_clk`` edge at which the frame's first
``eth_tx_tvalid`` rises, for frames
started while the transmitter was idle. From this it subtracts L_IN and
L_OUT_MIN. The result is an upper bound of the interval (17 core cycles in the
workload run, against 10), and the goal ``bench_rb_latency_cycles`` reads this
bound and holds it to 18.

.. list-table::
   :header-rows: 1

   * - figure
     - core cycles
     - made of
   * - L_IN
     - 11
     - capture and toggle detection, multipliers, sum and rounding, partition output register (10), top entry register (1)
   * - L_OUT_MIN
     - 14
     - release (one core cycle), pointer synchronizer, macro read and output register (three ``eth_clk`` edges, 13.7 core cycles)

L_IN is the RTL's exact figure, since the path is synchronous. L_OUT_MIN is a
floor, because the true figure varies with the phase of ``eth_clk``. The bound
therefore exceeds the interval by the header write at the message close, the
wait for the release and the unused part of that floor.

Throughput and Ethernet rate
----------------------------

The block combines one subcarrier, all beams, every three core cycles,
sustained. That is one lane word per lane clock on each lane. A resource block
of one carrier is 12 subcarriers, and with the other three carriers
interleaved it takes 12 x 4 x 3 = 144 core cycles (97.66 ns). A symbol of 273
blocks on all four carriers takes 273 x 144 = 39,312 core cycles (26.66 us).

In that time each of the 16 streams sends one message of 17 blocks and sixteen
of 16. With the 32-byte header these are 508 and 480 bytes, and 512 and 484
bytes with the VLAN tag. Each of them takes ceil(n / 64) = 8 beats.

.. list-table::
   :header-rows: 1

   * - quantity
     - without VLAN tag
     - with VLAN tag
   * - bytes a stream sends per symbol (508 + 16 x 480, or 512 + 16 x 484)
     - 8,188
     - 8,256
   * - bytes of all 16 streams per symbol
     - 131,008
     - 132,096
   * - average rate of the transmit stream
     - 39.31 Gb/s
     - 39.64 Gb/s
   * - beats per symbol (16 x 17 x 8)
     - 2,176
     - 2,176
   * - ``eth_clk`` cycles per symbol (26.66 us x 322.265625 MHz)
     - 8,591.7
     - 8,591.7
   * - share of ``eth_clk`` cycles that carry a beat, averaged over a symbol
     - 25.33%
     - 25.33%

Because each frame is rounded up to eight beats, the beats occupy 41.79 Gb/s
of the 165 Gb/s that the bus can carry. The average share is not enough for
the MAC to meet, because the 16 streams close their messages in sets, each
bank has only 128 rows for its eight streams, and the window can hold the
messages back. The
limit that the MAC and the window must meet together is derived in
Transmission window. The workload run prints ``FIGURE cycles_per_subcarrier``,
and the goal ``bench_cycles_per_subcarrier`` holds it to 3.0.

Transmission window
-------------------

While ``slot_tx_window`` is 0 nothing is released, and only the messages
released before it fell can be sent and free their rows. While
``eth_tx_tready`` is 0 nothing is sent. The two are therefore bound by one
joint limit, stated in Interface, Transmit limit, rather than by a separate
figure for each. This section derives it for 273 blocks per symbol.

At 273 blocks all 16 streams close a message within 12 core cycles of each
other, and they do so every 16 blocks (17 after the first message of a
symbol). Such a set of 16 messages of 8 beats is 128 beats. After a set has
closed, each stream fills its next message B, so a bank's 128 rows hold the
set's 64 and B's 64. The bank needs a row beyond them when the messages after
B open. B holds at least 16 blocks, and its first block arrives one block time
after the set closed, so that row is needed 17 x 144 = 2,448 core cycles after
the close. By then the whole set must have been released, sent and returned.

The limit asks for 128 + G open cycles in every interval of 16 x 144 = 2,304
core cycles (T). The block time left between T and the first need of a 17th
row covers the spread of the set's closes and the pointer crossings on both
sides of the transmitter. G covers the cycles that the transmitter leaves
idle between the frames of a set and after the window opens.

.. list-table::
   :header-rows: 1

   * - term
     - core cycles
     - ``eth_clk`` cycles
   * - from a set's close to the first need of a 17th row (17 x 144)
     - 2,448
     - 535.0
   * - interval T (16 x 144)
     - 2,304
     - 503.5
   * - block time left for the spread and the crossings
     - 144
     - 31.5
   * - spread of the set's closes
     - 12
     - 2.6
   * - release and return pointer crossings (budget)
     - 30
     - 6.6
   * - reserve
     - 102
     - 22.3
   * - beats of a set (16 x 8)
     -
     - 128
   * - transmitter overhead G for a set (at most; the message unit bench measures 4 for sets of 1, 2, 3 and 8 beats, and at most 7 with every synchronizer a cycle late)
     -
     - 16
   * - least open cycles in every interval of T
     -
     - 144

Two cases show the limit at its ends. With ``eth_tx_tready`` always high,
every cycle of an open window is open, and the window may be low for at most
503.5 - 144 = 359.5 ``eth_clk`` cycles (1.116 us, 1,645 core cycles) in any
interval of T. With the window always open, ``eth_tx_tready`` must be high in
at least 144 of every 503.5 ``eth_clk`` cycles, a share of 28.6%, in every
interval of T and not only on average. Any mix of the two is allowed as long
as every interval of T holds 144 open cycles.

With fewer blocks per symbol, the sets come every q blocks and hold 16
messages of at most n beats, and Interface, Transmit limit scales T and the
beat count accordingly. The same block time of 144 core cycles is then left
for the crossings. Messages of an odd number of blocks use their last beat
poorly, so a smaller R can ask more of the MAC than 273 blocks do. At R = 1
the limit asks for 32 open cycles in every 31.5 ``eth_clk`` cycles, so a
symbol of one block per carrier cannot follow the previous one at the full
lane rate without loss.

A symbol that ends before ``RB_COUNT`` blocks leaves a tail message of j
blocks, and the next symbol's first message opens j + 1 block times after the
set closed, while the set may still be in the packet buffer. A ``CONTROL``
change inside a symbol does the same at its first discarded block, since the
message open there closes with the blocks it has. The first message after the
discarded blocks closes at its planned boundary (Interface, Segmentation), so
the rest of the symbol keeps its planned sets and its end is no early close.
The tail and the next message take the rows that B would have
taken and at most one more, because each starts at a row of its own, for every
j from 1 to 16 with and without the tag. At 273 blocks a stream therefore
needs its 17th row 15 block times after the set closed, or 14 with the VLAN
tag, instead of 17. The limit lets the window hold the set for up to 1,645
core cycles after it closed, and the frames of a set go out in stream order
at about 38 core cycles each, so the streams sent last in the set get their
own rows back only about 2,250 core cycles after the close. The streams sent
first return 8 rows each in the same bank well before, and the pool lends
them to the streams sent last. At the worst phase of the window a bank holds
all 128 rows for a few block times and no row is missing.

Each early close also asks for more beats than the interval of T that it
takes, up to about 18 beats for the tail's set at 273 blocks. The limit grants
16 + 16n open cycles in every T, and the transmitter uses 4 or 5 of the 16
cycles of G, so the rest drains that excess within about two intervals of T.
A second early close sooner than that adds to the backlog. In the message
path's unit bench, with the window and ``tready`` held at the limit, two early
closes 2 to 8 blocks apart made a bank run out of rows at some phases, and the
streams of that bank lost a message. Single early closes at 273, 100, 48, 25
and 12 blocks, pairs 9 to 24 blocks apart (to 80 at 273 blocks) and six early
closes in a row q blocks apart lost nothing (Packet buffer rows, Rows shared
in a bank, run 64), and so did a ``CONTROL`` gap at any block of a message
followed at the symbol's end by a short symbol at 273, 100, 48, 25 and 12
blocks (Packet buffer rows, Planned boundaries after discarded blocks, run
65). Interface, Transmit limit therefore asks that
early closes lie at least T apart. Symbols of 3 blocks at 273 blocks would ask
for about 171 beats in every T, more than any buffer can absorb under the
limit.

Error handling
--------------

The block has no status output and no readable register. Losses show at the
ports only as gaps in a stream's sequence numbers or as missing frames.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - event
     - what is lost
     - what shows
   * - a message needs a row while its bank has none to give, which happens only when the MAC, the window or the early closes break Interface, Transmit limit
     - that message
     - a gap in the stream's SEQ_ID
   * - a lane leads by more than 512 subcarriers, or the lanes' markers disagree
     - partial resource blocks and the open messages of all streams, then all data until all lanes have locked at the first ``slot`` markers after a ``slot_sync`` pulse (one slot later when a lane presented a marker between that pulse and the loss)
     - gaps in SEQ_ID and no frames until the lanes lock again
   * - a symbol ends before ``RB_COUNT`` blocks
     - none of its blocks, since the open message closes with the blocks it has
     - a smaller numPrbu
   * - a symbol carries more than ``RB_COUNT`` blocks
     - the blocks beyond ``RB_COUNT``
     - nothing
   * - ``CONTROL`` bit 0 is 0
     - all combined resource blocks
     - no frames
   * - ``CONTROL`` bit 0 changes inside a symbol
     - the blocks combined while it is 0
     - a smaller numPrbu in the messages next to the discarded blocks, which keep their planned boundaries
   * - a configuration frame with a wrong field, a bad length, an FCS error, missing data, or no room in the FIFO
     - the whole frame
     - nothing
   * - a write to an address outside the register map
     - that write
     - nothing
   * - no ``slot_sync`` pulse since the previous combined ``slot`` marker
     - nothing, the latest IDs are taken again
     - repeated frame, subframe and slot IDs
   * - two or more ``slot_sync`` pulses between two combined ``slot`` markers
     - the IDs of all but the last pulse
     - IDs of the last pulse
   * - a weight write taken from the configuration FIFO while a commit is armed
     - that write
     - nothing, the next set lacks it
   * - a lane word with ``laneN_valid`` at 0
     - the word and its markers
     - nothing

Resets
------

``core_rst_n`` resets the core and lane domains and the clock divider.
``eth_rst_n`` resets the ``eth_clk`` domain. Both are asserted asynchronously
and released through a synchronizer in each domain that they reset. Each
partition synchronizes its copies locally, and no reset path crosses the die
in one cycle. ``scan_mode`` holds both resets off. A port whose logic is in
reset accepts nothing.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - reset
     - while asserted
     - after release
   * - ``core_rst_n`` alone
     - ``fe_lane_clk`` stops. Lane data is ignored, configuration messages are dropped at the FIFO, and no message is released. The weight sets, registers, sequence numbers, latest slot IDs and lock are cleared, and messages not yet released are lost. The messages that the transmitter has started are finished, the other released messages are discarded, and the transmitter reports idle.
     - ``fe_lane_clk`` restarts in a fixed phase. The lanes lock at their first slot marker after a ``slot_sync`` pulse (Interface, Segmentation). The core side releases nothing until it has seen the idle report.
   * - ``eth_rst_n`` alone
     - ``eth_tx_tvalid`` is 0 and the receive stream is ignored. The core side discards its finished and released messages and frees their rows. Messages being filled carry on, also behind a discarded message of the same stream.
     - The core side releases nothing until the ``eth_clk`` domain has left reset.
   * - both
     - Each domain behaves as above.
     - Each handshake completes as above, and the order of release is free.

The two crossings keep both sides consistent through a reset of either one. In
the packet buffer the release queue and the message return are flushed on both
sides. The transmitter does not read rows that the core side is refilling,
and a core reset does not make ``eth_tx_tvalid`` fall inside a frame. In the
configuration FIFO a reset of either side flushes both pointers, so entries
not yet read are lost, while a message that the core side has started to read
is still applied whole. Messages that arrive while the core side is in reset
are dropped whole.

A synchronizer on the other side can sample a crossing pointer at any edge,
including the edge at which the pointer's own domain enters reset. Clearing
the pointer there would change several Gray bits at once, and the other side
could read a value that was never written and take a stale entry or start a
stale message. Each pointer is therefore held when its domain enters reset
and cleared only after the other side has acknowledged, so every change is a
single-bit step or happens while nobody reads it. The domain's internal reset
stays asserted until the acknowledgement has returned, whatever the length of
the external reset. Interface, Resets lists the four pointers.

.. list-table:: Pointer handshake at a reset
   :header-rows: 1

   * - step
     - cycles
   * - the other side sees the reset through its synchronizer
     - up to 3 of its clock
   * - it stops reading the pointer and clears its own copy
     - 1 of its clock
   * - the acknowledgement returns through a synchronizer
     - up to 3 of the own clock
   * - the pointer is cleared
     - up to 3 of the own clock, one bit a cycle
   * - in all, with ``eth_clk`` on either side
     - 6 ``eth_clk`` and 4 ``core_clk``, under 7 ``eth_clk`` cycles

Each reset must be held for at least 16 ``eth_clk`` cycles (49.6 ns, about 73
core cycles). The internal extension makes the crossings safe after a shorter
reset too, so the length no longer has to cover the handshake. It is kept at
16 cycles, more than twice the handshake. Each side's part of the handshake
runs only while its own domain is out of reset, so at this length the link
between the two sides is up again within 9 ``eth_clk`` cycles after an eth
reset is released and within 5 after a core reset, and the transmitter
releases nothing before. The other ports take input from the edges given in
Interface, Resets. The testbench applies the resets at this length. The frames that the transmitter finishes after a core reset do not
count, because the core side waits for the idle report after release instead.
Note that the handshakes complete on both clocks, which must therefore run
during and after either reset.

Floorplan
---------

The outline is a 1.6:1 rectangle, first tried at 512 x 320 um, and it is set
from the partitions' 68% utilization at RTL freeze. Data flows north from the
partitions into the alignment buffers, through the combiner band, and then
east to the packet buffer and the Ethernet pins.

Sizes
~~~~~

A partition of 32,000 cells, at about 0.14 um2 a cell for a flop-heavy mix in
ASAP7 (a scan flop is 0.36 um2 and a two-input gate 0.06 um2), needs about
4,480 um2 of cells. At 68% utilization that is 6,590 um2, which a 44 x 150 um
partition gives. Eight of them in a row with 12 um channels span
8 x 44 + 7 x 12 = 436 um, and that row with the east strip sets the die width
of 512 um. The height of 320 um follows from the 1.6:1 ratio, and it holds the
6 um strip for the port buffers, the 150 um partitions, a 10 um channel, the
84 um alignment macros and a 70 um band for the combiner.

.. list-table::
   :header-rows: 1

   * - area
     - um2
     - share of the die
   * - die, 512 x 320
     - 163,840
     - 100%
   * - partitions, 8 x 44 x 150
     - 52,800
     - 32%
   * - alignment macros, 16 x 16.72 x 84.0
     - 22,472
     - 14%
   * - packet buffer macros, 16 x 8.36 x 33.6
     - 4,494
     - 3%
   * - top cells, 35,000 at about 0.17 um2
     - 5,950
     - 4%

About a third of the top's cells are scan flops, hence their larger average.
The die is
bound by the row of partitions and by the pins rather than by the top's
cells, and the top's low placement density leaves room for clock trees, hold
buffers and the wide buses between regions.

Regions
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - region
     - placement
   * - partitions
     - one row along the south edge, 6 um above it for the port buffers, in lane order from the west, at a pitch of about 56 um (12 um channels), all in orientation R0
   * - alignment buffers
     - above each partition across a 10 um channel, its two macros with their pin edges facing an 18 um channel over the partition's beam outputs, the west macro mirrored (MY) and the east one in R0, with 4 um between neighbouring pairs
   * - combiner and compressor
     - a band across the north of the lane columns, the tree's root at its east end
   * - segmenter, packet buffer, Ethernet
     - an east strip, the sixteen macros in two columns of eight from the south edge with their pin edges facing a 20 um channel (west column MY, east column R0), transmit and receive logic beside the east pins
   * - configuration
     - in the east strip beside the receive pins, with the weight-write bus running west in the channel between the partitions and the alignment macros

The channels follow from their contents and from the tap cells. Rows shorter
than 14 um between macros get no tap cell in this platform, so the 12 um
channels between partitions hold no standard cells and serve only as routing.
The pin channel of each alignment pair holds the two flop stages, the
launching flops of both macros and the read capture flops, about 800 flops or
290 um2 in 18 x 84 um, and it is kept above 14 um so that its rows get taps.
The 20 um channel of the packet buffer holds the write flops on ``core_clk``
and the read flops on ``eth_clk`` of sixteen macros, about 3,200 flops or
1,170 um2 in 20 x 280 um. The 10 um channel above the partitions runs the full
width and its rows get taps. It holds the clock trunks, the weight-write bus
and the top's entry registers for the beam outputs.

Pins
~~~~

Pins on the north and south edges are on M5, and pins on the east edge on M4.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - edge
     - pins
     - placement
   * - south
     - ``laneN_*`` (8 x 68), ``fe_lane_clk``
     - each lane's 68 pins under its partition, lane 0 at the west end, ``fe_lane_clk`` between lanes 3 and 4
   * - east, north half
     - ``eth_tx_*`` (579)
     - beside the transmitter
   * - east, middle
     - ``eth_clk``
     - between the two streams
   * - east, south half
     - ``eth_rx_*`` (75)
     - beside the parser
   * - north
     - ``slot_*``, ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``, ``core_rst_n``, ``eth_rst_n``
     - spread along the edge
   * - northeast corner
     - ``core_clk``, ``scan_clk``
     - at the clock root

The 579 transmit pins need 56 um at two M4 tracks (0.048 um pitch) each,
within the 160 um of the north half. A lane's 68 pins need 3.3 um of its
44 um at one M5 track each.

Routing and power
~~~~~~~~~~~~~~~~~

Partitions route signals on M2 to M6 and the top on M2 to M7. Top routing
crosses the macros on M5 to M7, since they block M1 to M4 only.

A partition has M1 and M2 rails and straps up to M6, and its supply pins are
on M6. The top has M1 and M2 rails in its rows, M5 and M6 straps outside
the partitions, M7 straps that land on the partitions' M6 pins, and a mesh on
M8 and M9. M5 straps join the macros' M4 supply pins.

The specification allows a static drop of 3% on each rail, about 21 mV of the
0.7 V typical supply. Since the drops of the two levels add, 1% (7 mV) is
given to a partition and 2% (14 mV) to the top. The block draws about 450 mW at the
typical corner on the sign-off workload, or 640 mA at 0.7 V. Of this the
partitions take about 160 mW (20 mW each) and the memories about 145 mW: each
256x128 macro is counted at 4 mW and each 128x64 macro at about 5 mW, the
specification's 2 mW on top of the 3 mW that its own timing view gives on the
workload.

The rails are fed from bumps on a 50 um pitch in both directions, and the two
rails are staggered by 25 um in x and in y, so that the bumps lie on a 25 um
checkerboard. The array is centred on the die in x.

.. list-table::
   :header-rows: 1

   * - rail
     - bumps
     - centres in x (um)
     - centres in y (um)
   * - VDD
     - 60
     - 18.5 to 468.5, every 50
     - 35 to 285, every 50
   * - VSS
     - 70
     - 43.5 to 493.5, every 50
     - 10 to 310, every 50

With one source point a bump, the current crowds into a single via stack and
the top alone drops 2.5 to 3%, and M9 is thin enough that a bump's width
counts. The M8 and M9 straps are therefore 2.0 um wide, the widest that the
grid generator allows, and repeat every 10 um for each net, with VDD 5 um east
of VSS. Since 25 um is an odd number of half strap pitches, every 16 um pad of
either rail lies midway between two straps of its own net and covers both,
and the sign-off drop is computed with each bump fed at four points along each
of them. ``scripts/bump_sources.py`` writes these points into the sign-off
configuration from the flow's settings, and checks them against the layout.

The packet buffer's macros draw about 5 mW each from 280 um2, some 17 W/mm2
and ten times the density of the logic around them. Over each of them the
grid has M5 straps of its own every 1.08 um of each net, five times the
density of the top's M5, so that the macro's current reaches the M6 straps
through many more vias. The M6 and M7 straps over them stay those of the top,
since denser straps on the layers that the top routes across the macros made
the wires over them slow enough to break the slew limit.

Clock trees
-----------

``core_clk`` enters at the northeast corner. Three repeaters take it about
360 um to the clock root, which stands above the channel between partitions 3
and 4, just north of the alignment buffers. The root holds the core and lane
scan multiplexers and the divider. The divider is clocked ahead of the core
multiplexer, so ``lane_clk`` leaves the root one clock-to-output after
``core_clk``. From the root the core and lane trunks run side by side down to
the channel above the partitions and split there in a balanced binary tree of
``BUFx16f`` buffers to each partition's clock pins, so all partitions see the
same trunk delay. The top's own registers get a tree of their own from the
same root, which reaches the whole die in about half the depth that a root in
the corner needs. The ``eth_clk`` tree is local to the east strip, and its
multiplexer stands beside the ``eth_clk`` pin. ``flow/creekbed/cts.tcl``
builds the trunks and pads them.

Pads balance the trees after they are built. The lane trunk is padded only
where it would lead the core trunk at the partitions, since the crossing
registers inside take lane data on the next core edge and lose nothing when
``lane_clk`` is a little late. Both trunks are padded where the top's
registers come later than the partitions' registers on average. In shift, pads
in front of each root multiplexer keep the lane trunk 50 ps behind the core
trunk at the partitions and bring the eth tree to the core registers, because
the two trunks share nothing below the ``scan_clk`` pin and the derates take
about 45 ps from the crossing registers' hold at FF. The as-built figures
below are from the tree stage at SS, with the 5% late derate and estimated
wires, except the two flat rows, which come from the finished layout of run
39 with extracted wires. The limits are checked flat on the finished layout
(Measurements).

.. list-table::
   :header-rows: 1

   * - figure at SS
     - ``core_clk`` (ps)
     - ``lane_clk`` (ps)
   * - mean arrival at the partitions' clock pins
     - 418
     - 505
   * - mean arrival at the top's own registers
     - 501
     -
   * - latest register, flat, after routing (limit 646 and 765)
     - 550
     - 665
   * - skew over the block, flat, the divider apart (limit 120)
     - 65
     - 15

The skew limits are 60 ps within a partition and 120 ps across the block.

The forwarded clock is taken from the lane trunk where it splits at the middle
of the row, runs south on M7 through the channel between partitions 3 and 4,
and is padded with delay buffers. The lane inputs have about 1 ns of setup
room (2034.5 ps less 61 ps of uncertainty, the 920 ps input delay, about 40 ps
of port buffer and wire, and the flop's setup), but their hold room is only
the port buffer's delay less the flop's hold and 8 ps of uncertainty. The pads
are therefore added until the lane buses have 25 ps of hold at both corners
(seven pads in the last build), which still leaves more than 800 ps of setup
room.

Each macro's clock pin is driven by a buffer of its own, fed from the tree
some levels above the leaf that clocks its launching flops: three levels for
the alignment SRAMs and two for the packet buffer's write port, whose write
data paths end the top's worst setup paths. The alignment SRAMs are then
clocked ahead of their flops on the routed top (see Hold plan).

Hold plan
---------

Hold buffers must stay under 7% of the cell area at each level. The demand
comes from three classes, and each is handled at its cause rather than by
buffers.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - class
     - demand
     - measure
   * - lane-core crossings
     - same-edge hold both ways, since each ``lane_clk`` edge is a ``core_clk`` edge. At FF a flop gives about 28 ps of clock to output against 8 ps of uncertainty, so the two trees may differ by about 20 ps at a crossing pair.
     - the two trees are built to the same latency at each crossing register, and the pair is placed side by side
   * - macro inputs
     - 50 ps of hold, 55 ps with the 10% derate on the typical-only model, at every corner, plus 8 ps of uncertainty. A launching flop gives 40 to 45 ps at FF.
     - the early macro clock, with the launching flops placed at the macro's pin edge
   * - scan shift
     - shift paths cross trees that are balanced for ``func``. In ``shift`` the lane tree skips the divider, and lane flops are clocked about 90 ps before core flops.
     - chains stitched by location within one tree, with a lockup latch wherever a chain leaves a partition or changes tree, and reordered by clock leaf once the tree is built, so that neighbouring flops share a leaf

.. list-table::
   :header-rows: 1

   * - level
     - planned cell area
     - 7% budget
     - expected demand
   * - ``lane``
     - 32,000 x 0.14 = 4,480 um2
     - 314 um2
     - crossings and scan only
   * - ``creekbed``
     - 35,000 x 0.17 = 5,950 um2
     - 417 um2
     - scan about 200 um2, macro inputs as below

The top has 4,512 macro input pins, 138 on each 256x128 macro and 144 on each
128x64 macro, not counting clocks. Two buffers a pin would take 658 um2, well
over the budget. One buffer level of early clock is about 30 ps at SS but
roughly half of that at FF, so some pins may still need a small hold buffer
(HB1xp67, 0.058 um2) at FF. One on each pin would take 263 um2, which with the
scan estimate exceeds the budget by 46 um2. The early clock must therefore
close about 800 of the macro pins, roughly a sixth, without buffers. Each
level writes a table of hold-buffer area and worst hold slack by class and
corner after routing, and flat timing across the hierarchy is checked at every
corner.

As built in release 1.5, the routed top holds 4,824 hold cells (1.98% of its
cell area) and the partition 292 (0.53%), by class in Hold by path class.
The figures below are those of release 1.1, whose top was laid out by the
same flow. The
alignment SRAMs' clock pins arrive a median 13.6 ps before their launching
flops at FF, and their inputs take 124 cells. The packet buffer's write
clocks arrive with their flops, so its inputs take 1,543. Hold is repaired on
global routes and on the routed layout, not at the clock tree stage, and the
chains are ordered by clock leaf after the tree, which leaves 574 cells on
scan paths between neighbouring flops. The largest class, 1,786 cells, serves
the lane bus inputs in shift, whose D-pin check ``scan_en`` deselects but the
sign-off command keeps (Runs, Hold cell recovery).

Timing exceptions inside one clock
----------------------------------

Every false path of the constraints is explained where it stands. Five of
them lie inside one clock, and the reasoning below shows that the paths they
remove are never captured.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - exception
     - why the path is never captured
   * - functional mode, no hold check through the partitions' ``scan_out`` pins
     - Those paths end at scan inputs (``SI``) of scan flops, directly or through a lockup latch. The functional mode holds ``scan_en`` at 0 for its whole duration, and a scan flop with its scan enable at 0 takes ``D``, so a value arriving at ``SI`` is never stored.
   * - shift, no hold check into the synchronizers' first stages
     - The synchronizer flops are no scan flops. In shift their stored values reach only functional logic, whose scan flops take ``SI`` while ``scan_en`` is 1, and no scan chain passes through them. What they take is therefore never shifted out or used, and the functional mode, where the two clocks are asynchronous, has no hold check there either.
   * - shift, no hold check from the configuration FIFO's entries to the ``D`` pins of the core side's read registers
     - Those registers are scan flops, and ``scan_en`` is 1 throughout shift, so their ``D`` inputs are never stored. Their ``SI`` paths keep every check.
   * - shift, no hold check from the release descriptors to the ``D`` pins of the transmitter's read registers and the packet buffer's read address and enable
     - The read registers are scan flops that take ``SI`` in shift. The packet buffer's read data reaches only scan flops of the transmitter, which take ``SI`` too, so no value read in shift is stored.
   * - shift, no hold check from the packet buffer's row links to the ``D`` pins of the transmitter's row register and the packet buffer's read address
     - As for the release descriptors: the row register is a scan flop that takes ``SI`` in shift, and the read data reaches only scan flops that take ``SI``.

``scan_en`` and ``scan_mode`` are static in each mode: the tester changes them
only between shift and capture, and the buffer tree of ``scan_en`` has a
whole ``scan_clk`` period to settle before the next edge. The scan shift
simulation (``scripts/scan_shift.py``) drives every chain of both levels
through their placed netlists with ``scan_en`` at 1 and checks each bit at
the chain's output.
