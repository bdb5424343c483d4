"""Bit-exact reference model of the Creekbed-UPA block as seen at its ports."""

MASK32 = 0xFFFFFFFF
CARRIERS = 4
BEAMS = 4
LANES = 8
ANTENNAS = 2
SUBCARRIERS_PER_RB = 12
RB_BYTES = 28
MAX_RB_PER_MESSAGE = 17
MAX_RB_COUNT = 273

ETHERTYPE_ECPRI = 0xAEFE
ETHERTYPE_VLAN = 0x8100
ECPRI_REVISION = 0x10
ECPRI_IQ_DATA = 0x00
ECPRI_RMA = 0x04
RMA_WRITE_NO_RESP = 0x20
UD_COMP_HDR = 0x91
MIN_FRAME_BYTES = 60

REG_CONTROL = 0x0000
REG_COMMIT = 0x0004
REG_VLAN = 0x0008
REG_DST_MAC_LO = 0x0010
REG_DST_MAC_HI = 0x0014
REG_SRC_MAC_LO = 0x0018
REG_SRC_MAC_HI = 0x001C
REG_RB_COUNT = 0x0020
REG_EAXC_ID = 0x0040
REG_SECTION_ID = 0x0100
REG_WEIGHT = 0x1000


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


# sample generator

def xorshift32(state):
    state ^= (state << 13) & MASK32
    state ^= state >> 17
    state ^= (state << 5) & MASK32
    return state


def lane_seed(case_seed, slot, lane, antenna):
    """Seed of one antenna's generator for one slot, mixed so that no seed is 0."""
    h = (case_seed * 0x9E3779B1) & MASK32
    h ^= (slot * 0x85EBCA77) & MASK32
    h ^= (lane * 0xC2B2AE3D) & MASK32
    h ^= (antenna * 0x27D4EB2F + 0x165667B1) & MASK32
    h ^= h >> 15
    h = (h * 0x2C1B3C6D) & MASK32
    h ^= h >> 12
    return h if h else 1


def sample_shift(symbol, rb, carrier):
    """Right shift applied to the raw samples, so that exponents 0 to 10 all occur."""
    return (3 * rb + symbol + carrier) % 10


def slot_words(case_seed, slot, lane, symbols, lane_rbs, repeat=False):
    """Lane words of one slot in bus order, with their markers.

    Each symbol restarts the generators from a seed of its own; with repeat,
    every symbol carries the samples of symbol 0. Yields (data, first, last,
    slot_marker) for every word.
    """
    subcarriers = lane_rbs * SUBCARRIERS_PER_RB
    for symbol in range(symbols):
        data_symbol = 0 if repeat else symbol
        states = [lane_seed(case_seed, 16 * slot + data_symbol, lane, a) for a in range(ANTENNAS)]
        for k in range(subcarriers):
            rb = k // SUBCARRIERS_PER_RB
            for carrier in range(CARRIERS):
                shift = sample_shift(data_symbol, rb, carrier)
                word = 0
                for antenna in range(ANTENNAS):
                    states[antenna] = xorshift32(states[antenna])
                    raw = states[antenna]
                    i_part = signed(raw, 16) >> shift
                    q_part = signed(raw >> 16, 16) >> shift
                    word |= (i_part & 0xFFFF) << (32 * antenna)
                    word |= (q_part & 0xFFFF) << (32 * antenna + 16)
                first = k == 0 and carrier == 0
                last = k == subcarriers - 1 and carrier == CARRIERS - 1
                yield word, first, last, first and symbol == 0


def unpack_word(word):
    """Return [(I, Q) for antenna 0, (I, Q) for antenna 1]."""
    return [(signed(word >> (32 * a), 16), signed(word >> (32 * a + 16), 16))
            for a in range(ANTENNAS)]


# beam weighting

def weight_index(carrier, beam, antenna):
    return (carrier << 3) | (beam << 1) | antenna


def pack_weight(real, imag):
    return ((imag & 0xFFF) << 12) | (real & 0xFFF)


def unpack_weight(value):
    return signed(value, 12), signed(value >> 12, 12)


def beam_sample(samples, weights):
    """One beam of one lane. samples: [(I, Q)] per antenna; weights: [(re, im)] per antenna."""
    p_i = 0
    p_q = 0
    for (x_i, x_q), (w_re, w_im) in zip(samples, weights):
        p_i += x_i * w_re - x_q * w_im
        p_q += x_i * w_im + x_q * w_re
    return saturate((p_i + 512) >> 10, 16), saturate((p_q + 512) >> 10, 16)


def lane_beams(word, carrier, lane_weights):
    """All beams of one lane word. lane_weights: 32 packed weights in bus layout."""
    samples = unpack_word(word)
    beams = []
    for beam in range(BEAMS):
        weights = [unpack_weight(lane_weights[weight_index(carrier, beam, a)])
                   for a in range(ANTENNAS)]
        beams.append(beam_sample(samples, weights))
    return beams


class WeightSets:
    """Shadow, pending and active sets of one lane."""

    def __init__(self):
        self.shadow = [0] * 32
        self.pending = [0] * 32
        self.active = [0] * 32

    def cycle(self, write=None, commit=False, slot=False):
        """One core cycle. write is (index, value) or None; slot is a word carrying slot."""
        pending_before = list(self.pending)
        if slot:
            self.active = pending_before
        if commit:
            self.pending = list(self.shadow)
        if write is not None:
            index, value = write
            self.shadow[index] = value & 0xFFFFFF


class CommitRule:
    """The top's commit and the weight writes that it lets through.

    A round of slot markers ends in the core cycle in which the last of the
    eight lanes presents its beam_slot word, counting lanes from the end of the
    previous round or from reset. A COMMIT write arms the commit, and wgt_commit
    is asserted in the core cycle after the next round ends. While the commit is
    armed, weight writes taken from the configuration FIFO are dropped; from the
    cycle of wgt_commit on they go to the partitions again. A second COMMIT
    write while armed changes nothing.
    """

    def __init__(self):
        self.seen = set()
        self.armed = False
        self.round_done = False

    def cycle(self, commit_write=False, slot_lanes=(), weight_write=False):
        """One core cycle. Returns (applied, forwarded): whether wgt_commit is
        asserted in this cycle, and whether this cycle's weight write reaches
        the partitions."""
        applied = self.armed and self.round_done
        if applied:
            self.armed = False
        forwarded = weight_write and not self.armed
        self.seen |= set(slot_lanes)
        self.round_done = len(self.seen) == LANES
        if self.round_done:
            self.seen = set()
        if commit_write:
            self.armed = True
        return applied, forwarded


class SlotIds:
    """The latest frame, subframe and slot IDs, as the combined stream takes them.

    Every slot_sync pulse replaces the latest IDs. Each combined slot marker
    takes the latest IDs, also when no pulse came since the previous marker. A
    marker in the cycle of a pulse takes the IDs from before that pulse.
    """

    def __init__(self):
        self.latest = (0, 0, 0)
        self.current = (0, 0, 0)

    def cycle(self, pulse=None, marker=False):
        """One core cycle; pulse is (frame, subframe, slot) or None. Returns the
        IDs that the combined stream carries from this cycle on."""
        if marker:
            self.current = self.latest
        if pulse is not None:
            self.latest = (pulse[0] & 0xFF, pulse[1] & 0xF, pulse[2] & 0x3F)
        return self.current

    def reset(self):
        self.__init__()


# compression

def block_exponent(values):
    for exponent in range(11):
        if all(-256 <= (v >> exponent) <= 255 for v in values):
            return exponent
    raise ValueError("value outside 19 bits")


def compress_block(values):
    """Block floating point of 24 values (12 subcarriers, I then Q)."""
    exponent = block_exponent(values)
    rounding = 0 if exponent == 0 else 1 << (exponent - 1)
    mantissas = [saturate((v + rounding) >> exponent, 9) for v in values]
    return exponent, mantissas


def pack_block(exponent, mantissas):
    bits = 0
    for m in mantissas:
        bits = (bits << 9) | (m & 0x1FF)
    return bytes([exponent & 0xF]) + bits.to_bytes(27, "big")


# segmentation

def clamp_rb_count(value):
    value &= 0x1FF
    if value == 0:
        return 1
    return min(value, MAX_RB_COUNT)


def segments(rb_count):
    """(start, blocks) of each message of a symbol with rb_count resource blocks."""
    messages = -(-rb_count // MAX_RB_PER_MESSAGE)
    q = rb_count // messages
    m = rb_count - q * messages
    result = []
    start = 0
    for index in range(messages):
        blocks = q + 1 if index < m else q
        result.append((start, blocks))
        start += blocks
    return result


def symbol_messages(rb_count, lane_rbs):
    """Messages actually built when the lanes carry lane_rbs blocks in a symbol."""
    result = []
    for start, blocks in segments(rb_count):
        if start >= lane_rbs:
            break
        result.append((start, min(blocks, lane_rbs - start)))
    return result


# registers

class Registers:
    def __init__(self):
        self.control = 0
        self.vlan = 0
        self.dst_mac_lo = 0
        self.dst_mac_hi = 0
        self.src_mac_lo = 0
        self.src_mac_hi = 0
        self.rb_count = [MAX_RB_COUNT] * CARRIERS
        self.eaxc_id = list(range(CARRIERS * BEAMS))
        self.section_id = [0] * (CARRIERS * BEAMS)
        self.weights = [[0] * 32 for _ in range(LANES)]
        self.commits = 0
        self.commit_armed = False

    def copy(self):
        other = Registers()
        other.__dict__.update({k: (list(v) if isinstance(v, list) else v)
                               for k, v in self.__dict__.items()})
        other.weights = [list(w) for w in self.weights]
        return other

    def write(self, address, value):
        value &= MASK32
        if address == REG_CONTROL:
            self.control = value & 1
        elif address == REG_COMMIT:
            if value & 1 and not self.commit_armed:
                self.commits += 1
                self.commit_armed = True
        elif address == REG_VLAN:
            self.vlan = value & 0x1FFFF
        elif address == REG_DST_MAC_LO:
            self.dst_mac_lo = value
        elif address == REG_DST_MAC_HI:
            self.dst_mac_hi = value & 0xFFFF
        elif address == REG_SRC_MAC_LO:
            self.src_mac_lo = value
        elif address == REG_SRC_MAC_HI:
            self.src_mac_hi = value & 0xFFFF
        elif REG_RB_COUNT <= address < REG_RB_COUNT + 4 * CARRIERS:
            self.rb_count[(address - REG_RB_COUNT) // 4] = clamp_rb_count(value)
        elif REG_EAXC_ID <= address < REG_EAXC_ID + 4 * CARRIERS * BEAMS:
            self.eaxc_id[(address - REG_EAXC_ID) // 4] = value & 0xFFFF
        elif REG_SECTION_ID <= address < REG_SECTION_ID + 4 * CARRIERS * BEAMS:
            self.section_id[(address - REG_SECTION_ID) // 4] = value & 0xFFF
        elif REG_WEIGHT <= address < REG_WEIGHT + 0x100 * LANES:
            # dropped while a commit is armed, so the pending set holds the writes made before COMMIT
            if self.commit_armed:
                return
            lane, offset = divmod(address - REG_WEIGHT, 0x100)
            if offset < 4 * 32:
                self.weights[lane][offset // 4] = value & 0xFFFFFF

    def apply_commit(self):
        """The armed commit takes effect (wgt_commit). Returns the new pending weights."""
        self.commit_armed = False
        return [list(w) for w in self.weights]

    def dst_mac(self):
        return self.dst_mac_hi.to_bytes(2, "big") + self.dst_mac_lo.to_bytes(4, "big")

    def src_mac(self):
        return self.src_mac_hi.to_bytes(2, "big") + self.src_mac_lo.to_bytes(4, "big")


# ethernet and ecpri headers

def ethernet_header(dst, src, vlan_tci=None, ethertype=ETHERTYPE_ECPRI):
    header = bytes(dst) + bytes(src)
    if vlan_tci is not None:
        header += ETHERTYPE_VLAN.to_bytes(2, "big") + (vlan_tci & 0xFFFF).to_bytes(2, "big")
    return header + ethertype.to_bytes(2, "big")


def slot_ids_byte(frame_id, subframe_id, slot_id, symbol):
    return bytes([frame_id & 0xFF,
                  ((subframe_id & 0xF) << 4) | ((slot_id >> 2) & 0xF),
                  ((slot_id & 0x3) << 6) | (symbol & 0x3F)])


def iq_header(regs, stream, seq_id, ids, symbol, start, blocks):
    """The 32 (36 with a tag) header bytes of an IQ-data message."""
    frame_id, subframe_id, slot_id = ids
    vlan = regs.vlan & 0xFFFF if regs.vlan >> 16 & 1 else None
    header = ethernet_header(regs.dst_mac(), regs.src_mac(), vlan)
    header += bytes([ECPRI_REVISION, ECPRI_IQ_DATA])
    header += (14 + RB_BYTES * blocks).to_bytes(2, "big")
    header += regs.eaxc_id[stream].to_bytes(2, "big")
    header += bytes([seq_id & 0xFF, 0x80, 0x10])
    header += slot_ids_byte(frame_id, subframe_id, slot_id, symbol)
    section_id = regs.section_id[stream]
    header += bytes([section_id >> 4, ((section_id & 0xF) << 4) | ((start >> 8) & 0x3), start & 0xFF,
                     blocks & 0xFF, UD_COMP_HDR, 0x00])
    return header


# remote memory access

def rma_frame(address, values, dst=b"\x02\x00\x00\x00\x00\x01", src=b"\x02\x00\x00\x00\x00\x02",
              vlan_tci=None, rma_id=0, read_write=RMA_WRITE_NO_RESP, element_id=0,
              length=None, payload_size=None, message_type=ECPRI_RMA, revision=ECPRI_REVISION,
              ethertype=ETHERTYPE_ECPRI, data=None, pad=True):
    """A configuration frame. Keyword overrides build malformed frames."""
    if data is None:
        data = b"".join((v & MASK32).to_bytes(4, "big") for v in values)
    if length is None:
        length = len(data)
    if payload_size is None:
        payload_size = 12 + length
    frame = ethernet_header(dst, src, vlan_tci, ethertype)
    frame += bytes([revision, message_type]) + payload_size.to_bytes(2, "big")
    frame += bytes([rma_id & 0xFF, read_write & 0xFF]) + element_id.to_bytes(2, "big")
    frame += address.to_bytes(6, "big") + length.to_bytes(2, "big") + data
    if pad and len(frame) < MIN_FRAME_BYTES:
        frame += bytes(MIN_FRAME_BYTES - len(frame))
    return frame


def parse_rma(frame, fcs_error=False):
    """Register writes of an accepted configuration frame, or None if it is dropped."""
    if fcs_error or len(frame) < 14:
        return None
    offset = 12
    if int.from_bytes(frame[12:14], "big") == ETHERTYPE_VLAN:
        offset = 16
    if len(frame) < offset + 2 + 16:
        return None
    if int.from_bytes(frame[offset:offset + 2], "big") != ETHERTYPE_ECPRI:
        return None
    ecpri = offset + 2
    if frame[ecpri] != ECPRI_REVISION or frame[ecpri + 1] != ECPRI_RMA:
        return None
    payload_size = int.from_bytes(frame[ecpri + 2:ecpri + 4], "big")
    if frame[ecpri + 5] != RMA_WRITE_NO_RESP:
        return None
    address = int.from_bytes(frame[ecpri + 8:ecpri + 14], "big") & 0xFFFF
    length = int.from_bytes(frame[ecpri + 14:ecpri + 16], "big")
    if address % 4 or length < 4 or length > 64 or length % 4:
        return None
    if payload_size != 12 + length:
        return None
    data = frame[ecpri + 16:ecpri + 16 + length]
    if len(data) < length:
        return None
    return [(address + 4 * i, int.from_bytes(data[4 * i:4 * i + 4], "big"))
            for i in range(length // 4)]


def register_frames(writes, **options):
    """Frames writing (address, value) pairs, grouping runs of consecutive addresses."""
    frames = []
    run = []
    for address, value in writes:
        if run and (address != run[0][0] + 4 * len(run) or len(run) == 16):
            frames.append(rma_frame(run[0][0], [v for _, v in run], **options))
            run = []
        run.append((address, value))
    if run:
        frames.append(rma_frame(run[0][0], [v for _, v in run], **options))
    return frames


# combined stream and messages

def slot_ids(slot):
    """Frame, subframe and slot IDs that the testbench presents for slot number slot."""
    return slot & 0xFF, (slot * 7) & 0xF, (slot * 5 + 3) & 0x3F


def foreign_ids(slot, pulse):
    """IDs of the extra slot_sync pulses ahead of a slot, which no slot of a case uses."""
    return slot_ids(200 + 4 * slot + pulse)


def combine_slot(case_seed, slot, symbols, lane_rbs, lane_weights, repeat=False):
    """Compressed blocks of one slot: blocks[symbol][carrier][beam] = list of 28-byte blocks."""
    words = [list(slot_words(case_seed, slot, lane, symbols, lane_rbs, repeat))
             for lane in range(LANES)]
    per_symbol = lane_rbs * SUBCARRIERS_PER_RB * CARRIERS
    blocks = []
    for symbol in range(symbols):
        sums = [[[] for _ in range(BEAMS)] for _ in range(CARRIERS)]
        for position in range(per_symbol):
            index = symbol * per_symbol + position
            carrier = position % CARRIERS
            total = [[0, 0] for _ in range(BEAMS)]
            for lane in range(LANES):
                beams = lane_beams(words[lane][index][0], carrier, lane_weights[lane])
                for beam, (i_value, q_value) in enumerate(beams):
                    total[beam][0] += i_value
                    total[beam][1] += q_value
            for beam in range(BEAMS):
                sums[carrier][beam].extend(total[beam])
        symbol_blocks = []
        for carrier in range(CARRIERS):
            beam_blocks = []
            for beam in range(BEAMS):
                values = sums[carrier][beam]
                beam_blocks.append([pack_block(*compress_block(values[24 * rb:24 * rb + 24]))
                                    for rb in range(lane_rbs)])
            symbol_blocks.append(beam_blocks)
        blocks.append(symbol_blocks)
    return blocks


def slot_messages(regs, slot, symbols, lane_rbs, blocks, seq_ids=None, ids=None):
    """IQ-data frames of one slot, in the order in which their streams open them.

    Returns a list of (stream, symbol, start, frame bytes). seq_ids, if given, is a
    per-stream list that is advanced; otherwise the sequence byte is 0. ids are
    the frame, subframe and slot IDs taken at the slot's marker, by default
    those of slot_ids(slot).
    """
    frames = []
    if not regs.control:
        return frames
    if ids is None:
        ids = slot_ids(slot)
    for symbol in range(symbols):
        for carrier in range(CARRIERS):
            for start, count in symbol_messages(regs.rb_count[carrier], lane_rbs):
                for beam in range(BEAMS):
                    stream = BEAMS * carrier + beam
                    seq = 0
                    if seq_ids is not None:
                        seq = seq_ids[stream]
                        seq_ids[stream] = (seq + 1) & 0xFF
                    payload = b"".join(blocks[symbol][carrier][beam][start:start + count])
                    frame = iq_header(regs, stream, seq, ids, symbol, start, count) + payload
                    frames.append((stream, symbol, start, frame))
    return frames


def block_frames(regs, slot, symbols, lane_rbs, blocks, ids=None):
    """Every resource block that a slot builds, each as a frame of one block.

    For a slot whose split into messages is free: a message of N blocks from
    startPrbu must equal these frames' blocks startPrbu to startPrbu + N - 1,
    behind the header of the first with numPrbu and payload size set for N.
    Returns (stream, symbol, start, frame bytes) as slot_messages does.
    """
    frames = []
    if not regs.control:
        return frames
    if ids is None:
        ids = slot_ids(slot)
    for symbol in range(symbols):
        for carrier in range(CARRIERS):
            for start in range(min(regs.rb_count[carrier], lane_rbs)):
                for beam in range(BEAMS):
                    stream = BEAMS * carrier + beam
                    frame = iq_header(regs, stream, 0, ids, symbol, start, 1)
                    frames.append((stream, symbol, start, frame + blocks[symbol][carrier][beam][start]))
    return frames


def message_beats(blocks, vlan=False):
    """Transmit beats of a message of the given resource blocks."""
    header = 36 if vlan else 32
    return -(-(header + RB_BYTES * blocks) // 64)


def frame_key(frame):
    """PC_ID, the three ID bytes and startPrbu, as the testbench packs its lookup key."""
    offset = 16 if int.from_bytes(frame[12:14], "big") == ETHERTYPE_VLAN else 12
    pc_id = int.from_bytes(frame[offset + 6:offset + 8], "big")
    ids = int.from_bytes(frame[offset + 11:offset + 14], "big")
    start = int.from_bytes(frame[offset + 15:offset + 17], "big") & 0x3FF
    return (pc_id << 40) | (ids << 16) | start
