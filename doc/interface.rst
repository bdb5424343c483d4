Interface
=========

Creekbed-UPA is seen from outside through eight lane buses, one forwarded
clock, an Ethernet transmit stream, a configuration receive stream, the slot
timing inputs and the test pins. This chapter gives every port and register,
the formats of the messages on both streams, and the outcome wherever two
requests meet on one address or resource. Numbers are decimal unless written
as hexadecimal (0x). Bit 0 is the least significant bit. A multi-byte field
in a message is sent most significant byte first.

Top-level ports
---------------

The sizing parameter ``BEAMS`` is 4. Widths that depend on it are given for
that value.

.. list-table::
   :header-rows: 1
   :widths: 26 8 12 54

   * - port
     - dir
     - clock
     - function
   * - ``core_clk``
     - in
     -
     - core clock, 1474.56 MHz, from the SoC PLL
   * - ``eth_clk``
     - in
     -
     - MAC clock, 322.265625 MHz, asynchronous to ``core_clk``
   * - ``scan_clk``
     - in
     -
     - shift clock, 100 MHz, used only while ``scan_mode`` is 1
   * - ``core_rst_n``
     - in
     - async
     - reset of the core and lane domains, active low
   * - ``eth_rst_n``
     - in
     - async
     - reset of the eth domain, active low
   * - ``fe_lane_clk``
     - out
     -
     - lane clock (``core_clk`` divided by 3) forwarded to the front end
   * - ``laneN_data[63:0]``
     - in
     - fe_lane_clk
     - lane N subcarrier, N = 0 to 7
   * - ``laneN_valid``
     - in
     - fe_lane_clk
     - lane N word valid
   * - ``laneN_first``
     - in
     - fe_lane_clk
     - first subcarrier of a symbol
   * - ``laneN_last``
     - in
     - fe_lane_clk
     - last subcarrier of a symbol
   * - ``laneN_slot``
     - in
     - fe_lane_clk
     - first subcarrier of a slot
   * - ``eth_tx_tdata[511:0]``
     - out
     - eth_clk
     - transmit data, byte 0 of a beat in bits 7:0
   * - ``eth_tx_tkeep[63:0]``
     - out
     - eth_clk
     - byte enables, one bit a byte
   * - ``eth_tx_tlast``
     - out
     - eth_clk
     - last beat of a frame
   * - ``eth_tx_tvalid``
     - out
     - eth_clk
     - beat valid
   * - ``eth_tx_tready``
     - in
     - eth_clk
     - MAC accepts the beat
   * - ``eth_rx_tdata[63:0]``
     - in
     - eth_clk
     - receive data, byte 0 of a beat in bits 7:0
   * - ``eth_rx_tkeep[7:0]``
     - in
     - eth_clk
     - byte enables
   * - ``eth_rx_tlast``
     - in
     - eth_clk
     - last beat of a frame
   * - ``eth_rx_tvalid``
     - in
     - eth_clk
     - beat valid; the block never stalls the receive stream
   * - ``eth_rx_tuser``
     - in
     - eth_clk
     - with ``eth_rx_tlast``, the frame failed its FCS check
   * - ``slot_sync``
     - in
     - core_clk
     - one-cycle pulse that presents the IDs of the next slot
   * - ``slot_frame_id[7:0]``
     - in
     - core_clk
     - frame ID, sampled with ``slot_sync``
   * - ``slot_subframe_id[3:0]``
     - in
     - core_clk
     - subframe ID, sampled with ``slot_sync``
   * - ``slot_slot_id[5:0]``
     - in
     - core_clk
     - slot ID, sampled with ``slot_sync``
   * - ``slot_tx_window``
     - in
     - core_clk
     - level; finished messages are released only while it is 1
   * - ``scan_mode``
     - in
     - static
     - 1 selects ``scan_clk`` on every clock tree and holds the resets off
   * - ``scan_en``
     - in
     - scan_clk
     - 1 shifts the scan chains
   * - ``scan_in[7:0]``
     - in
     - scan_clk
     - chain inputs
   * - ``scan_out[7:0]``
     - out
     - scan_clk
     - chain outputs

While ``scan_mode`` is 1 and ``scan_en`` is 0 (capture), the block works as in
the functional mode with ``scan_clk`` on every clock tree. ``fe_lane_clk``
follows ``scan_clk``, and the transmit and receive streams and
``slot_tx_window`` are sampled and driven on ``scan_clk``. The lanes must be
idle, because the lane clock is not divided in this mode. This mode is
exercised in simulation only and is not timed.

Partition ports
---------------

Each ``lane`` partition (instances ``u_lane0`` to ``u_lane7``) has these
ports. The lane bus keeps its names without the lane prefix.

.. list-table::
   :header-rows: 1
   :widths: 26 8 12 54

   * - port
     - dir
     - clock
     - function
   * - ``core_clk``
     - in
     -
     - core clock, or ``scan_clk`` in shift
   * - ``lane_clk``
     - in
     -
     - lane clock, or ``scan_clk`` in shift
   * - ``core_rst_n``
     - in
     - async
     - core-domain reset, synchronized inside
   * - ``lane_rst_n``
     - in
     - async
     - lane-domain reset, synchronized inside
   * - ``lane_data[63:0]``, ``lane_valid``, ``lane_first``, ``lane_last``, ``lane_slot``
     - in
     - lane_clk
     - lane bus, south edge
   * - ``beam_data[127:0]``
     - out
     - core_clk
     - beam b in bits 32b+31 to 32b: I in the low half, Q in the high half
   * - ``beam_valid``
     - out
     - core_clk
     - one cycle for each subcarrier
   * - ``beam_first``, ``beam_last``, ``beam_slot``
     - out
     - core_clk
     - the lane bus markers of that subcarrier
   * - ``wgt_valid``
     - in
     - core_clk
     - write ``wgt_data`` to the shadow weight ``wgt_addr``
   * - ``wgt_addr[4:0]``
     - in
     - core_clk
     - weight index: carrier in bits 4:3, beam in bits 2:1, antenna in bit 0
   * - ``wgt_data[23:0]``
     - in
     - core_clk
     - weight: real part in bits 11:0, imaginary part in bits 23:12
   * - ``wgt_commit``
     - in
     - core_clk
     - load the pending set from the shadow set
   * - ``scan_mode``, ``scan_en``
     - in
     - static, scan_clk
     - test controls
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - scan_clk
     - chain ends

Lane bus
--------

Each lane carries one subcarrier a lane clock cycle while ``laneN_valid`` is 1.
The inputs are sampled on the rising edge of the lane clock. A word holds two
antennas as signed 16-bit values.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - antenna 0, I
   * - 31:16
     - antenna 0, Q
   * - 47:32
     - antenna 1, I
   * - 63:48
     - antenna 1, Q

The four carriers are interleaved in fixed order, one word each: carrier 0,
1, 2, 3, then carrier 0 again. The word that carries ``first`` is carrier 0 of
the symbol's first subcarrier, and the word that carries ``last`` is carrier 3
of its final subcarrier. ``slot`` is given together with ``first`` on symbol 0
of a slot. Every carrier carries 12 subcarriers for each resource block, and
all four carry the same number in a symbol. Markers on a word with
``laneN_valid`` at 0 are ignored. A word is counted only while ``laneN_valid``
is 1, so gaps inside a symbol are allowed.

Beam computation
----------------

Weights are complex, 12 bits a part, signed, with 10 fractional bits (1.0 is
1024). For each carrier c, beam b and antenna a there is one weight
``w[c][b][a]``. For a subcarrier of carrier c with samples ``x0`` and ``x1``
the partition forms, in exact integer arithmetic,

* ``PI = sum over a of (xI[a] * wI[c][b][a] - xQ[a] * wQ[c][b][a])``
* ``PQ = sum over a of (xI[a] * wQ[c][b][a] + xQ[a] * wI[c][b][a])``

and outputs ``I = sat16((PI + 512) >> 10)`` and ``Q = sat16((PQ + 512) >> 10)``,
where ``>>`` is an arithmetic shift and ``sat16`` limits to -32768 and 32767.
Ties therefore round towards plus infinity.

Each partition outputs its beams in the order of its input words, with the
same markers, a fixed 10 core cycles after the lane clock edge that captured
the word (``beam_valid`` is set by the tenth core clock edge after it).

Weight sets
-----------

Each partition holds three sets of 32 weights. A write on the weight bus goes
to the shadow set. ``wgt_commit`` copies the whole shadow set into the pending
set. The partition copies the pending set into the active set at the word that
carries ``slot``, and that word is the first computed with the new active set.
All three sets are zero after reset.

.. list-table:: Requests that meet in one cycle
   :header-rows: 1

   * - requests
     - outcome
   * - ``wgt_valid`` and ``wgt_commit``
     - the pending set takes the shadow set as it was before the write; the write lands in the shadow set only
   * - ``wgt_commit`` and a word with ``slot``
     - the active set takes the pending set as it was before the commit

At the top, a write of the ``COMMIT`` register arms a commit, and the commit
is applied at the end of a round of slot markers. A round ends in the core
cycle in which the alignment buffers take a common lock, since every lane has
then presented the marker of the slot at which they locked, and after that in
each cycle in which the last of the eight lanes presents its next
``beam_slot`` word. Markers are not counted while the lock is missing, because
after a reset the first markers seen can belong to two slots. ``wgt_commit``
is asserted in the core cycle after the round ends and reaches every
partition in the same cycle. A second ``COMMIT`` write while one is armed
changes nothing.

While a commit is armed, weight writes taken from the configuration FIFO are
ignored. They are consumed and dropped, and never reach the weight bus.
Writes to the other registers take effect as usual. The commit stays armed up
to the core cycle in which ``wgt_commit`` is asserted, and a weight write taken
from the FIFO in that cycle or later is accepted. The pending set therefore
holds exactly the weight writes that came before the ``COMMIT`` write in FIFO
order. As a result, every combined subcarrier is computed with weights of a
single slot, whatever the skew between lanes, and weights that were written
once stay in use.

.. list-table:: Weight writes at the top
   :header-rows: 1

   * - case
     - outcome
   * - weight write taken from the FIFO while a commit is armed
     - dropped
   * - weight write taken from the FIFO in the cycle in which ``wgt_commit`` is asserted
     - accepted into the shadow set, and not part of that commit
   * - ``COMMIT`` write while a commit is armed
     - no effect

The block does not report when a commit has been applied, so the controller
must wait before it writes the next set. With the lanes locked, a commit is
applied at most one slot period of the lane streams, plus the largest lane
skew (512 subcarriers, 1.042 us), plus 100 core cycles after its ``COMMIT``
write is taken from the FIFO. A weight write sent before that time can be
ignored. While the lock is missing, the commit waits until the lanes lock
again, at the first slot after a ``slot_sync`` pulse (see Segmentation).

Configuration messages
----------------------

Configuration arrives as eCPRI remote memory access requests on the receive
stream, one Ethernet frame each, without FCS. The MAC delivers only frames
for this block, so the destination address is not checked.

.. list-table::
   :header-rows: 1

   * - bytes
     - field
     - accepted value
   * - 0 to 5
     - destination MAC address
     - any
   * - 6 to 11
     - source MAC address
     - any
   * - 12 to 15
     - VLAN tag, optional
     - 0x8100 and any TCI
   * - 12 to 13 (16 to 17 with a tag)
     - EtherType
     - 0xAEFE
   * - next 4
     - eCPRI common header
     - revision 1 (byte 0 is 0x10), message type 4, payload size
   * - next 1
     - remote memory access ID
     - any
   * - next 1
     - read or write, request or response
     - 0x20 (Write_No_resp, request)
   * - next 2
     - element ID
     - any
   * - next 6
     - address
     - bits 15:0 give the first register's byte address, a multiple of 4, and bits 47:16 are ignored
   * - next 2
     - length L in bytes
     - 4 to 64, a multiple of 4
   * - next L
     - data
     - one register each 4 bytes, most significant byte first

The eCPRI payload size must equal 12 + L. Bytes that follow the data (padding
to the minimum frame size) are ignored. A frame is accepted only if every
field above has its accepted value, the frame holds all L data bytes, its last
beat has ``eth_rx_tuser`` at 0, and the configuration FIFO has room for the
whole message. Any other frame is dropped whole. An accepted message writes
registers at consecutive addresses starting from the given one, in order.
Writes to addresses outside the register map are ignored. Addresses past
0xFFFC do not wrap, and their writes are ignored. A message's writes have all
taken effect 12 ``eth_clk`` cycles plus 10 ``core_clk`` cycles after the
``eth_clk`` edge that takes its last beat.

Each received beat forms at most one entry of the configuration FIFO. An
entry holds either the start address of a message or up to two register
words. A message is committed to the FIFO at its last beat, and the committed
pointer then advances by one entry per ``eth_clk`` cycle. Because a message
has no more entries than beats, the committed pointer keeps pace with the
receive stream. The core side takes one entry per core cycle. The FIFO holds
two messages of the largest accepted size (L = 64) and the entries of the
pointer round trip between the two clocks.

The sender may therefore send any number of messages, each up to the largest
size, back to back with no idle ``eth_clk`` cycle between them. None of them
is dropped for lack of room as long as ``core_clk`` runs and the core domain is
out of reset. Nothing reports a dropped message.

.. list-table:: Configuration FIFO
   :header-rows: 1

   * - quantity
     - value
   * - entries formed by one received beat
     - at most 1
   * - entry format, 66 bits
     - a first item of 33 bits (a register word, or with bit 32 set the start address and word count), a flag for a second word, and that second word
   * - depth
     - 24 entries (derived in the specification, Configuration parser and FIFO)

Register map
------------

Registers are 32 bits wide and write-only. Bits not listed are ignored.

.. list-table::
   :header-rows: 1
   :widths: 18 22 12 48

   * - address
     - name
     - reset
     - function
   * - 0x0000
     - ``CONTROL``
     - 0
     - bit 0 enables message building; while 0, combined resource blocks are discarded. When bit 0 changes inside a symbol, its messages keep their planned boundaries (Segmentation).
   * - 0x0004
     - ``COMMIT``
     -
     - a write with bit 0 at 1 arms a weight commit
   * - 0x0008
     - ``VLAN``
     - 0
     - bit 16 inserts the VLAN tag; bits 15:0 are its TCI
   * - 0x0010
     - ``DST_MAC_LO``
     - 0
     - destination MAC address bytes 2 to 5 (byte 5 in bits 7:0)
   * - 0x0014
     - ``DST_MAC_HI``
     - 0
     - destination MAC address bytes 0 and 1 in bits 15:0
   * - 0x0018
     - ``SRC_MAC_LO``
     - 0
     - source MAC address bytes 2 to 5
   * - 0x001C
     - ``SRC_MAC_HI``
     - 0
     - source MAC address bytes 0 and 1
   * - 0x0020 + 4c
     - ``RB_COUNT[c]``
     - 273
     - bits 8:0, resource blocks per symbol of carrier c (1 to 273; 0 reads as 1, larger values as 273). A write applies to the symbols that start 40 core cycles or more after it takes effect. A symbol that starts sooner is split by the old or the new value.
   * - 0x0040 + 4s
     - ``EAXC_ID[s]``
     - s
     - bits 15:0, eAxC ID of stream s = 4c + b (carrier c, beam b)
   * - 0x0100 + 4s
     - ``SECTION_ID[s]``
     - 0
     - bits 11:0, section ID of stream s, from release 1.2
   * - 0x1000 + 0x100n + 4i
     - ``WEIGHT[n][i]``
     - 0
     - bits 23:0, shadow weight i of lane n, laid out as on the weight bus

Register writes take effect one at a time in FIFO order. A write reaches the
IQ-data header fields of messages that open after it, and a message keeps the
values that it opened with. Every header field of a message comes from one
register state. A write that takes effect in the core cycle after a message's
first block still reaches that message, except a write to ``VLAN``, which then
reaches only the next one.

The addresses 0x0080 to 0x00FC, between ``EAXC_ID`` and ``SECTION_ID``, and
0x0140 onwards up to the weights lie outside the map, so writes to them are
ignored. Release 1.1 has no ``SECTION_ID`` registers and ignores writes to
0x0100 to 0x013C as well.

IQ-data messages
----------------

Each carrier c and beam b form one stream s = 4c + b. A stream sends one
eCPRI IQ-data message for each group of resource blocks, in one Ethernet
frame of at most 512 bytes without FCS.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - bytes (no tag)
     - field
     - value
   * - 0 to 5
     - destination MAC address
     - ``DST_MAC_HI``, ``DST_MAC_LO``
   * - 6 to 11
     - source MAC address
     - ``SRC_MAC_HI``, ``SRC_MAC_LO``
   * - (12 to 15)
     - VLAN tag, only with ``VLAN`` bit 16
     - 0x8100, then the TCI; later offsets move by 4
   * - 12 to 13
     - EtherType
     - 0xAEFE
   * - 14
     - eCPRI revision and flags
     - 0x10
   * - 15
     - eCPRI message type
     - 0x00 (IQ data)
   * - 16 to 17
     - eCPRI payload size
     - 14 + 28N
   * - 18 to 19
     - PC_ID
     - ``EAXC_ID[s]``
   * - 20
     - SEQ_ID sequence number
     - per stream, from 0 after reset, one more for each message opened
   * - 21
     - SEQ_ID E bit and subsequence
     - 0x80
   * - 22
     - data direction, payload version, filter index
     - 0x10
   * - 23
     - frame ID
     - taken at the combined ``slot`` marker (see Segmentation)
   * - 24
     - subframe ID (bits 7:4), slot ID bits 5:2 (bits 3:0)
     - taken at the combined ``slot`` marker
   * - 25
     - slot ID bits 1:0 (bits 7:6), symbol ID (bits 5:0)
     - symbol counted from 0 at the slot marker, modulo 64
   * - 26
     - section ID bits 11:4
     - ``SECTION_ID[s]`` bits 11:4 from release 1.2, 0 in release 1.1
   * - 27
     - section ID bits 3:0 (bits 7:4), rb (bit 3), symInc (bit 2), startPrbu bits 9:8 (bits 1:0)
     - ``SECTION_ID[s]`` bits 3:0 from release 1.2 (0 in release 1.1), rb 0, symInc 0
   * - 28
     - startPrbu bits 7:0
     - startPrbu is the index of the message's first resource block in the symbol
   * - 29
     - numPrbu
     - N, the resource blocks in this message
   * - 30
     - udCompHdr
     - 0x91 (9-bit mantissa, block floating point)
   * - 31
     - reserved
     - 0x00
   * - 32 onwards
     - N resource blocks of 28 bytes
     - see below

With the VLAN tag the section ID takes byte 30 and the upper half of byte 31,
and startPrbu bits 9:8 stay in the lower half of byte 31. Release 1.1 sends
section ID 0 in every message, and release 1.2 sends the value of
``SECTION_ID[s]`` at the time the message opened.

A resource block is one byte of exponent (bits 3:0, bits 7:4 zero) followed by
27 bytes that hold the 12 subcarriers in order, I then Q, each as a 9-bit
two's complement mantissa packed most significant bit first.

Compression
-----------

The combiner sums each beam's I and Q over the eight lanes into 19-bit signed
values. For each resource block, carrier and beam, the exponent e is the
smallest value in 0 to 10 for which every one of the 24 values v satisfies
-256 <= (v >> e) <= 255. Each mantissa is then
``sat9((v + r) >> e)`` with r = 0 for e = 0 and r = 2^(e-1) otherwise, where
``sat9`` limits to -256 and 255.

Segmentation
------------

With R = ``RB_COUNT[c]``, a symbol of carrier c is split into M = ceil(R / 17)
messages. With q = floor(R / M) and m = R - qM, the first m messages carry
q + 1 resource blocks and the others q. For R = 273 this gives one message of
17 blocks and sixteen of 16. A message never crosses a symbol. If a symbol
ends (at its ``last`` marker) before R blocks, its open message is closed with
the blocks it has, and blocks beyond R in a symbol are discarded.

Messages keep these boundaries when blocks within the first R of a symbol are
discarded, while ``CONTROL`` bit 0 is 0 or after a core reset (Resets). The
message open at the first discarded block closes with the blocks it has. The
first message after discarded blocks starts at the first block taken and
closes at the end of the planned message that holds that block. For example,
at R = 273 with block 14 discarded, the symbol is sent as blocks 0 to 13, 15
and 16, and then 17 to 32 and on in sixteens.

Each ``slot_sync`` pulse loads the frame, subframe and slot IDs into one
register of latest IDs, and a later pulse replaces an earlier one. At each of
its ``slot`` markers the combined stream takes the latest IDs and keeps them
for the whole slot. If no pulse has come since the previous marker, the marker
takes the same IDs again. When a ``slot_sync`` pulse and a combined ``slot``
marker fall in the same core cycle, the marker takes the IDs from before the
pulse. The symbol ID is 0 at the ``slot`` marker and one more at each later
``first`` marker. Each message carries the IDs of its first resource block.

The user must give ``slot_sync`` in this order with the lane buses:

* the pulse of slot n comes before the lane clock edge that samples the first
  word with ``laneN_slot`` of slot n on any lane
* the pulse of slot n + 1 comes at least 64 core cycles after the lane clock
  edge that samples the last lane's word with ``laneN_slot`` of slot n

In this order every message carries the IDs of its own slot. This holds also
when ``slot_sync`` runs for several slots after a reset before the lanes send,
and after a loss of lock.

The same order lets the block lock all lanes on one slot. After a reset and
after a loss of lock, the lanes lock only at words with ``laneN_slot`` that
follow a ``slot_sync`` pulse. If any lane has presented such a word since the
last pulse, or since the reset when no pulse has come yet, all lanes wait for
the next pulse and lock at their first ``laneN_slot`` word after it. Otherwise
they lock at their next ``laneN_slot`` word. Combined output resumes with the
slot at which the lanes lock, so a missing pulse delays it by one slot.

Registers are write-only and the block has no status output, so a dropped
message shows only as a gap in SEQ_ID.

Packet buffer, release and transmission
---------------------------------------

The packet buffer has two banks of 128 rows of 64 bytes. Streams of beams 0
and 1 use bank 0 and those of beams 2 and 3 use bank 1 (with ``BEAMS`` = 2,
bank 0 serves all eight streams), and the streams of a bank share its rows. A
message of k resource blocks takes ceil((32 + 28k) / 64) rows, or
ceil((36 + 28k) / 64) with the VLAN tag, and it takes them one at a time: its
first row when its first resource block arrives, and the next row each time
its data reach it. Each stream holds a spare, a free row of its bank granted
ahead for its next row, and gets a new spare while the bank has a free row.
A message holds its rows from its first resource block until it has been sent
completely and its return has reached the core side. Its rows are free again within 16 ``core_clk`` cycles after the fifth ``core_clk`` edge
after the ``eth_clk`` edge at which the MAC takes its ``tlast`` beat, or the
sixth where a synchronizer resolves a cycle late.

A message is dropped whole, and its sequence number is used all the same, so a
gap shows in SEQ_ID, when

* it needs a row, at its first resource block or when its data reach a new
  row, while its stream has no spare, which happens only while the messages
  of its bank hold more than 120 of its 128 rows or did so within the last 20
  ``core_clk`` cycles,
* it opens while its stream holds eight messages, or
* it opens while its stream holds two messages and ``slot_tx_window`` has been
  0 at every ``core_clk`` edge of the last 144q core cycles, with q as in
  Transmit limit, which happens only when the limit is broken.

A dropped message holds no rows. While ``slot_tx_window`` is 1,
finished messages are released in the order in which they finished, at most
one every two core cycles, as long as at most six released messages have not
been sent completely. A message counts as unsent until its return has reached
the core side, so up to six frames can start after the window closes.

The transmitter sends each released message whole, one frame of up to 8 beats.
``eth_tx_tkeep`` is all ones except on the last beat, where it holds the low
bytes of the frame's remainder. ``eth_tx_tvalid`` stays at 1 from the first to
the last beat of a frame, and the data of a beat holds until the MAC takes it.

Transmit limit
--------------

The MAC and the transmission window share one limit. An ``eth_clk`` cycle is
open when ``eth_tx_tready`` is 1 in it and ``slot_tx_window`` was 1 at the
last ``core_clk`` edge before it. With R = ``RB_COUNT`` split as in
Segmentation, let q be the block count of the shorter messages and n the beats
of the longest message. A message of k blocks takes ceil((32 + 28k) / 64)
beats, or ceil((36 + 28k) / 64) with the VLAN tag. Where the carriers differ,
the smallest q and the largest n of the four carriers are used. Then every
interval of T = 144q core cycles must contain at least 16n + G open cycles,
and two early closes must lie at least T apart. G is the transmitter's
overhead for one set of 16 messages. The design keeps it at or below 16
``eth_clk`` cycles, and the limit takes G = 16.

An early close is a message that closes before the last block of its planned
message (Segmentation). At the ports it is one of two events:

* the lane clock edge that samples the last lane's word with ``laneN_last``
  of a symbol that carries fewer than ``RB_COUNT`` blocks on any carrier
* the ``eth_clk`` edge that takes the last beat of a configuration frame
  whose write changes ``CONTROL`` bit 0 from 1 to 0 while a symbol is being
  received

A symbol that ends early closes the open message of every carrier, and a
``CONTROL`` write of 0 closes the open messages at the first discarded block,
so each event counts once however many carriers it touches. Writing
``CONTROL`` bit 0 back to 1 closes nothing early, because no message is open
while blocks are discarded and the first message after them closes at its
planned boundary. Symbols of at least q blocks at the full lane rate, each
shorter than ``RB_COUNT``, keep the early closes T apart.

.. list-table:: Transmit limit at 273 blocks
   :header-rows: 1

   * - quantity
     - value
   * - q and n
     - 16 blocks and 8 beats
   * - interval T
     - 2,304 core cycles (1.5625 us, 503.5 ``eth_clk`` cycles)
   * - least open cycles in every interval of T
     - 144 (128 beats and G = 16)

While the limit holds, no message is dropped. After a ``CONTROL`` change,
only the blocks combined while bit 0 is 0 are missing.

Resets
------

``core_rst_n`` resets the core and lane domains and the lane clock divider.
``eth_rst_n`` resets the eth domain. Both are asserted asynchronously and
released through synchronizers in each domain that they reset.

The divider stops on a ``core_clk`` edge. Every high pulse of ``fe_lane_clk``
lasts one core period, the last one before the stop included, and the clock is
low from the third ``core_clk`` edge after ``core_rst_n`` asserts until it is
released. Its first rising edge after the release comes on the fifth
``core_clk`` edge.

While the core domain is in reset, lane data is ignored, received
configuration messages are dropped at the FIFO, and no message is released.
The transmitter sees a core reset up to three ``eth_clk`` edges after
``core_rst_n`` asserts. It finishes the messages that it has started by then,
discards the other released messages and reports idle. A message counts as started
once the transmitter has begun to read it from the packet buffer, so a message
already read into its output stage during a long ``eth_tx_tready`` stall is
sent after the frame in progress. After the core reset ends, the core side
releases nothing until it has seen that idle report.

After a core reset, combined resource blocks are also discarded, and no message
opens, until the idle report has been seen, so that no row of a frame still being
sent is written again. The first message after the idle report starts at
the first block taken and closes at its planned boundary (Segmentation).

After ``core_rst_n`` is released, ``slot_tx_window`` is taken from the third
``core_clk`` edge, ``slot_sync`` from the eighth, and lane words from the third
``fe_lane_clk`` edge, which is the eleventh ``core_clk`` edge. A slot word
that follows a taken ``slot_sync`` pulse is therefore never lost, and all lanes
lock on one slot. After ``eth_rst_n`` is released, a receive frame is taken
from the first ``eth_clk`` edge. A receive frame that began before
``eth_rst_n`` is released is dropped whole.

``eth_tx_tvalid`` falls at the first ``eth_clk`` edge after ``eth_rst_n``
asserts, where the MAC may still take a beat, and stays 0 while the eth domain
is in reset. The receive stream is ignored while the eth domain is in reset.
When ``eth_rst_n`` asserts, the core side discards its
finished and released messages, frees their rows, and releases nothing until
the eth domain has left reset. A message being filled carries on.

A reset of either side empties the configuration FIFO. A message whose entries
the core side has started to read when the eth side enters reset is still
applied whole, so no message takes effect in part. After ``core_rst_n`` is
released, a configuration message that starts at the fourth ``eth_clk`` edge
or later is applied. One with a beat between the assertion and that edge is
applied whole or dropped whole. At an eth reset, a message whose last beat came
12 ``eth_clk`` plus 10 ``core_clk`` cycles or more before the assertion has
been applied.

Four Gray-coded pointers cross between ``core_clk`` and ``eth_clk``.

.. list-table::
   :header-rows: 1

   * - pointer
     - from
     - to
   * - configuration FIFO committed write pointer
     - ``eth_clk``
     - ``core_clk``
   * - configuration FIFO read pointer
     - ``core_clk``
     - ``eth_clk``
   * - release queue pointer
     - ``core_clk``
     - ``eth_clk``
   * - return pointer
     - ``eth_clk``
     - ``core_clk``

While the other side reads it, each of them changes by at most one bit at each
edge of its own clock, also when its own domain enters reset. A domain that
enters reset holds its pointers unchanged. It clears a pointer to zero only
after the other side has acknowledged through a synchronizer that it has
stopped reading that pointer and has cleared its own copy. Each domain's reset
is extended inside the block until these handshakes are complete, so no port
accepts a transfer before both sides agree, whatever the length of the
external reset. Note that both clocks must run during and after either reset
for the handshakes to complete.

Each reset must be held for at least 16 cycles of ``eth_clk`` (49.6 ns). The
derivation is given in the specification, Resets.
