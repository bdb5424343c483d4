#!/usr/bin/env python3
"""Write the testbench's case files (hex text for $readmemh) into tests/cases/."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import creekbed as cb

FLAG_MUST_DELIVER = 1
FLAG_MUST_BE_ABSENT = 2
FLAG_SAME_AS_PREVIOUS = 4
FLAG_FIRST_SYMBOL_ONLY = 8
FLAG_REPEAT_SYMBOL = 16
FLAG_PAUSE_AFTER_SLOT = 32
FLAG_CHECK_DROPS = 64
FLAG_BLOCKS = 128
MAX_VARIANTS_PER_SLOT = 3
MAX_EXTRA_PULSES = 4


class Variant:
    """Registers as the messages of a slot see them, with each lane's active weights."""

    def __init__(self, regs, active):
        self.regs = regs.copy()
        self.active = [list(w) for w in active]


class Scenario:
    def __init__(self, name, seed):
        assert 0 < seed < 16
        self.name = name
        self.seed = seed
        self.slots = []
        self.variants = []
        self.rx_frames = []

    def variant(self, regs, active):
        self.variants.append(Variant(regs, active))
        return len(self.variants) - 1

    def slot(self, symbols, lane_rbs, variants, flags=FLAG_MUST_DELIVER, pulses=0):
        """pulses is the number of slot_sync pulses with other IDs that the
        testbench sends, one slot period apart and with the lanes idle, ahead of
        the slot's own pulse."""
        assert 1 <= len(variants) <= MAX_VARIANTS_PER_SLOT
        assert 0 <= pulses < MAX_EXTRA_PULSES
        if flags & FLAG_BLOCKS:
            # the testbench plans the split from the lanes' block count
            assert all(self.variants[v].regs.rb_count == [lane_rbs] * cb.CARRIERS for v in variants)
        self.slots.append((symbols, lane_rbs, list(variants), flags, pulses))
        return len(self.slots) - 1

    def rx(self, group, frame, fcs_error=False, idle_before=None):
        if idle_before is None:
            idle_before = pacing(frame)
        self.rx_frames.append((group, bytes(frame), fcs_error, idle_before))


def pacing(frame):
    """Idle cycles ahead of a frame, so that a FIFO that takes one register a
    cycle (17 entries in 12 beats for 16 registers) would never fill either."""
    writes = cb.parse_rma(frame) or []
    beats = -(-len(frame) // 8)
    return max(0, len(writes) + 1 - beats) + 4


def random_weights(rng):
    weights = []
    for _ in range(cb.LANES):
        lane = []
        for _ in range(32):
            if rng.random() < 0.05:
                real, imag = rng.choice([(-2048, -2048), (2047, -2048), (-2048, 2047), (2047, 2047)])
            else:
                real = rng.randint(-1100, 1100)
                imag = rng.randint(-1100, 1100)
            lane.append(cb.pack_weight(real, imag))
        weights.append(lane)
    return weights


def header_writes(rng, vlan):
    writes = [
        (cb.REG_DST_MAC_LO, rng.getrandbits(32)),
        (cb.REG_DST_MAC_HI, rng.getrandbits(16) & 0xFEFF),
        (cb.REG_SRC_MAC_LO, rng.getrandbits(32)),
        (cb.REG_SRC_MAC_HI, rng.getrandbits(16) & 0xFEFF),
    ]
    writes.insert(0, (cb.REG_VLAN, (1 << 16) | rng.getrandbits(16) if vlan else 0))
    return writes


def base_writes(rng, rb_counts, vlan, weights):
    writes = header_writes(rng, vlan)
    writes += [(cb.REG_RB_COUNT + 4 * c, rb_counts[c]) for c in range(cb.CARRIERS)]
    writes += [(cb.REG_EAXC_ID + 4 * s, rng.getrandbits(16)) for s in range(cb.CARRIERS * cb.BEAMS)]
    if weights is not None:
        for lane in range(cb.LANES):
            writes += [(cb.REG_WEIGHT + 0x100 * lane + 4 * i, weights[lane][i]) for i in range(32)]
        writes.append((cb.REG_COMMIT, 1))
    writes.append((cb.REG_CONTROL, 1))
    return writes


def apply(regs, writes):
    for address, value in writes:
        regs.write(address, value)


ZERO = [[0] * 32 for _ in range(cb.LANES)]


def configured(scenario, group, rng, rb_counts, vlan=False, weights=None, idle_before=None):
    regs = cb.Registers()
    writes = base_writes(rng, rb_counts, vlan, weights)
    apply(regs, writes)
    for index, frame in enumerate(cb.register_frames(writes)):
        scenario.rx(group, frame, idle_before=idle_before if index == 0 else None)
    return regs


# runs

def workload():
    sc = Scenario("workload", 1)
    rng = random.Random(101)
    weights = random_weights(rng)
    regs = configured(sc, 0, rng, [273] * 4, weights=weights)
    zero = sc.variant(regs, ZERO)
    full = sc.variant(regs, weights)
    sc.slot(1, 273, [zero])
    sc.slot(2, 273, [full], FLAG_MUST_DELIVER | FLAG_REPEAT_SYMBOL)
    return sc


def skew():
    sc = Scenario("skew", 2)
    rng = random.Random(202)
    weights = random_weights(rng)
    regs = configured(sc, 0, rng, [13, 13, 1, 1], vlan=True, weights=weights)
    zero = sc.variant(regs, ZERO)
    full = sc.variant(regs, weights)
    sc.slot(1, 13, [zero])
    for _ in (0, 510, 511, 512):
        sc.slot(1, 13, [full])
    sc.slot(1, 13, [full], FLAG_MUST_BE_ABSENT)
    sc.slot(1, 13, [full])
    sc.slot(1, 13, [full])
    return sc


LOCK_CASES = 10


def lock():
    sc = Scenario("lock", 3)
    rng = random.Random(303)
    weights = random_weights(rng)
    writes = base_writes(rng, [4, 1, 1, 1], False, weights)
    commit = [w for w in writes if w[0] == cb.REG_COMMIT]
    setup = [w for w in writes if w[0] != cb.REG_COMMIT]
    regs = cb.Registers()
    apply(regs, setup)
    zero = sc.variant(regs, ZERO)
    full = sc.variant(regs, weights)
    for frame in cb.register_frames(setup):
        sc.rx(0, frame)
    for frame in cb.register_frames(commit):
        sc.rx(1, frame)

    # first start, then per case: the slot cut by the reset, the one whose
    # markers straddle it, the first common slot, the slot that the commit
    # may reach, and one with the new weights
    sc.slot(1, 12, [zero])
    sc.slot(1, 12, [zero, full])
    sc.slot(1, 12, [full])
    for _ in range(LOCK_CASES):
        sc.slot(1, 12, [full], 0)
        sc.slot(1, 12, [full], FLAG_MUST_BE_ABSENT)
        sc.slot(1, 12, [zero])
        sc.slot(1, 12, [zero, full])
        sc.slot(1, 12, [full])

    # lane 3 shifts symbol 1 of the next slot by one subcarrier
    sc.slot(2, 12, [full], FLAG_MUST_DELIVER | FLAG_FIRST_SYMBOL_ONLY)
    sc.slot(2, 12, [full])
    return sc


RESET_OFFSETS = 8


def reset_run(name, seed, core):
    sc = Scenario(name, seed)
    rng = random.Random(seed * 101)
    weights = random_weights(rng)
    regs = configured(sc, 0, rng, [10, 1, 1, 1], weights=weights)
    zero = sc.variant(regs, ZERO)
    full = sc.variant(regs, weights)
    sc.slot(1, 10, [zero])
    for _ in range(RESET_OFFSETS):
        # the slot whose frame is cut, then the one the reset lands in
        sc.slot(1, 10, [full], 0)
        sc.slot(1, 10, [full], 0)
        if core:
            sc.slot(1, 10, [zero])
    if core:
        # reset inside a long tready stall
        sc.slot(1, 10, [full], 0)
        sc.slot(1, 10, [full], 0)
        sc.slot(1, 10, [zero])
    sc.slot(1, 10, [full])
    return sc




def window():
    sc = Scenario("window", 6)
    rng = random.Random(606)
    weights = random_weights(rng)
    regs = configured(sc, 0, rng, [4, 4, 1, 1], vlan=True, weights=weights)
    zero = sc.variant(regs, ZERO)
    full = sc.variant(regs, weights)
    sc.slot(1, 4, [zero])
    for _ in range(WINDOW_OFFSETS):
        sc.slot(2, 4, [full], 0)
        sc.slot(2, 4, [full], 0)
    sc.slot(2, 4, [full])

    # one block a symbol under random window and tready
    for _ in range(WINDOW_STRESS_SLOTS):
        sc.slot(WINDOW_STRESS_SYMBOLS, 1, [full], FLAG_CHECK_DROPS)
    sc.slot(2, 4, [full])

    # loss of lock while each stream holds a finished message in slot 1 and
    # fills slot 0; the held message survives, and of the two messages after
    # the relock the second meets both slots held and is dropped
    writes = [(cb.REG_RB_COUNT + 4 * c, ABORT_RBS) for c in range(cb.CARRIERS)]
    for frame in cb.register_frames(writes):
        sc.rx(1, frame)
    apply(regs, writes)
    wide = sc.variant(regs, weights)
    sc.slot(2, ABORT_RBS, [wide])
    sc.slot(2, ABORT_RBS, [wide], FLAG_MUST_BE_ABSENT)
    sc.slot(2, ABORT_RBS, [wide], FLAG_MUST_DELIVER | FLAG_FIRST_SYMBOL_ONLY)
    sc.slot(2, ABORT_RBS, [wide])
    return sc


WINDOW_OFFSETS = 5
WINDOW_STRESS_SLOTS = 20
WINDOW_STRESS_SYMBOLS = 10
ABORT_RBS = 8
WEIGHT_PAIRS = 6
ZERO_SKEW_COMMITS = 3


def weight_update(rng, lane):
    """A few weights of one lane, as (index, packed) pairs."""
    indices = rng.sample(range(32), 4)
    return [(i, cb.pack_weight(rng.randint(-2048, 2047), rng.randint(-2048, 2047))) for i in indices]


def weights_run():
    sc = Scenario("weights", 7)
    rng = random.Random(707)
    weights = random_weights(rng)
    regs = configured(sc, 0, rng, [4, 1, 1, 1], weights=weights)
    regs.apply_commit()
    zero = sc.variant(regs, ZERO)
    active = [list(w) for w in weights]
    current = sc.variant(regs, active)
    sc.slot(1, 4, [zero])
    for _ in range(4):
        sc.slot(1, 4, [current])
    group = 1
    for pair in range(WEIGHT_PAIRS):
        # commit armed early, one write racing the last lane's slot, which is
        # dropped while the commit is armed and lands in the shadow set after it
        lane = pair % cb.LANES
        sc.rx(group, cb.rma_frame(cb.REG_COMMIT, [1]))
        group += 1
        raced_writes = []
        for index, value in weight_update(rng, lane)[:1]:
            raced_writes.append((cb.REG_WEIGHT + 0x100 * lane + 4 * index, value))
            sc.rx(group, cb.rma_frame(cb.REG_WEIGHT + 0x100 * lane + 4 * index, [value]))
        group += 1
        sc.slot(1, 4, [current])
        sc.slot(1, 4, [current])
        sc.slot(1, 4, [current])

        # the raced write again, then writes and commit racing the first lane's slot
        lane = (pair * 3 + 1) % cb.LANES
        updated = [list(w) for w in active]
        writes = list(raced_writes)
        for index, value in sorted(weight_update(rng, lane)):
            writes.append((cb.REG_WEIGHT + 0x100 * lane + 4 * index, value))
        for address, value in writes:
            updated[(address - cb.REG_WEIGHT) // 0x100][(address % 0x100) // 4] = value
        writes.append((cb.REG_COMMIT, 1))
        for frame in cb.register_frames(writes):
            sc.rx(group, frame)
        group += 1
        new = sc.variant(regs, updated)
        sc.slot(1, 4, [current])
        sc.slot(1, 4, [current, new])
        active = updated
        current = new
    sc.slot(1, 4, [current])
    sc.slot(1, 4, [current])

    # commits without skew, the last two with a pause after the slot word
    for case in range(ZERO_SKEW_COMMITS):
        updated = [list(w) for w in active]
        writes = []
        for lane in range(cb.LANES):
            for index, value in sorted(weight_update(rng, lane)):
                updated[lane][index] = value
                writes.append((cb.REG_WEIGHT + 0x100 * lane + 4 * index, value))
        writes.append((cb.REG_COMMIT, 1))
        for frame in cb.register_frames(writes):
            sc.rx(group, frame)
        group += 1
        pause = FLAG_PAUSE_AFTER_SLOT if case > 0 else 0
        sc.slot(1, 4, [current], FLAG_MUST_DELIVER | pause)
        new = sc.variant(regs, updated)
        sc.slot(1, 4, [new])
        active = updated
        current = new

    # set A, COMMIT and set B at once. B is dropped while the commit is armed,
    # so the slot after the commit takes exactly A. B written again after the
    # commit has been applied, then committed, is taken from the next slot.
    set_a = armed_set(rng)
    set_b = armed_set(rng)
    regs.weights = [list(w) for w in active]
    writes = set_a + [(cb.REG_COMMIT, 1)] + set_b
    apply(regs, writes)
    for frame in cb.register_frames(writes):
        sc.rx(group, frame)
    group += 1
    with_a = [list(w) for w in active]
    for address, value in set_a:
        with_a[(address - cb.REG_WEIGHT) // 0x100][(address % 0x100) // 4] = value
    assert regs.apply_commit() == with_a
    variant_a = sc.variant(regs, with_a)
    writes = set_b + [(cb.REG_COMMIT, 1)]
    apply(regs, writes)
    for frame in cb.register_frames(writes):
        sc.rx(group, frame)
    variant_b = sc.variant(regs, regs.apply_commit())
    sc.slot(ARMED_SYMBOLS, 4, [current])
    sc.slot(ARMED_SYMBOLS, 4, [current])
    sc.slot(ARMED_SYMBOLS, 4, [variant_a])
    sc.slot(ARMED_SYMBOLS, 4, [variant_a])
    sc.slot(ARMED_SYMBOLS, 4, [variant_b])
    return sc


ARMED_SYMBOLS = 2
ARMED_INDICES = 4


def armed_set(rng):
    """New values for the first weights of every lane, as register writes."""
    return [(cb.REG_WEIGHT + 0x100 * lane + 4 * index,
             cb.pack_weight(rng.randint(-2048, 2047), rng.randint(-2048, 2047)))
            for lane in range(cb.LANES) for index in range(ARMED_INDICES)]


def parser():
    sc = Scenario("parser", 8)
    rng = random.Random(808)
    weights = random_weights(rng)
    regs = configured(sc, 0, rng, [2, 2, 2, 2], weights=weights)
    zero = sc.variant(regs, ZERO)
    sc.slot(1, 2, [zero])

    def group_of(frames, group):
        for frame, fcs_error, idle in frames:
            writes = cb.parse_rma(frame, fcs_error)
            if writes:
                apply(regs, writes)
            sc.rx(group, frame, fcs_error, idle)

    # kinds of remote memory access, only Write_No_resp taken
    frames = []
    for kind in (0x00, 0x01, 0x02, 0x10, 0x11, 0x12, 0x21, 0x22, 0x30):
        frames.append((cb.rma_frame(cb.REG_DST_MAC_LO, [0xBAD00000 | kind], read_write=kind), False, 3))
    frames.append((cb.rma_frame(cb.REG_DST_MAC_LO, [0x11223344]), False, 3))
    group_of(frames, 1)
    sc.slot(1, 2, [sc.variant(regs, weights)])

    # malformed frames, each dropped whole
    bad = 0xBAD10000
    frames = [
        (cb.rma_frame(cb.REG_SRC_MAC_LO, [bad + 1], ethertype=0x0800), False, 2),
        (cb.rma_frame(cb.REG_SRC_MAC_LO, [bad + 2], revision=0x20), False, 2),
        (cb.rma_frame(cb.REG_SRC_MAC_LO, [bad + 3], message_type=0x00), False, 2),
        (cb.rma_frame(cb.REG_SRC_MAC_LO, [bad + 4], message_type=0x05), False, 2),
        (cb.rma_frame(cb.REG_SRC_MAC_LO, [bad + 5], payload_size=20), False, 2),
        (cb.rma_frame(cb.REG_SRC_MAC_LO, [bad + 6], length=0), False, 2),
        (cb.rma_frame(cb.REG_SRC_MAC_LO, [bad + 7] * 17), False, 2),
        (cb.rma_frame(cb.REG_SRC_MAC_LO, [bad + 8, bad + 9], length=6, payload_size=18), False, 2),
        (cb.rma_frame(cb.REG_SRC_MAC_LO + 2, [bad + 10]), False, 2),
        (cb.rma_frame(cb.REG_SRC_MAC_LO, [bad + 11, bad + 12], pad=False)[:-4], False, 2),
        (cb.rma_frame(cb.REG_SRC_MAC_LO, [bad + 13], vlan_tci=0x0123, ethertype=0x8100), False, 2),
        (cb.rma_frame(cb.REG_SRC_MAC_LO, [bad + 14]), True, 2),
        (cb.rma_frame(cb.REG_SRC_MAC_LO, [0x55667788], vlan_tci=0x0ABC), False, 2),
        (cb.rma_frame(cb.REG_SRC_MAC_HI, [0x9A], pad=False) + bytes(140), False, 2),
    ]
    group_of(frames, 2)
    sc.slot(1, 2, [sc.variant(regs, weights)])

    # back-to-back messages of up to 7 registers, which bring fewer entries than
    # beats, then the largest message, across the end of the map
    frames = []
    for count in range(1, 17):
        values = [rng.getrandbits(16) for _ in range(count % 7 + 1)]
        frames.append((cb.rma_frame(cb.REG_EAXC_ID + 4 * (count % 9), values), False, 0))
    values = [rng.getrandbits(16) for _ in range(16)]
    frames.append((cb.rma_frame(cb.REG_EAXC_ID, values), False, 0))
    frames.append((cb.rma_frame(cb.REG_EAXC_ID + 4 * 14, [0x7001, 0x7002, 0x7003, 0x7004]), False, 8))
    frames.append((cb.rma_frame(0x000C, [0xFFFFFFFF, 0x00AB0000]), False, 0))
    frames.append((cb.rma_frame(cb.REG_RB_COUNT, [0, 300, 1, 0x201]), False, 0))
    group_of(frames, 3)
    sc.slot(1, 2, [sc.variant(regs, weights)])

    # a frame in the first cycle after the eth reset, and one after it
    before = regs.copy()
    early = [(cb.REG_DST_MAC_LO, 0x0A0B0C0D), (cb.REG_DST_MAC_HI, 0x0E0F)]
    sc.rx(4, cb.rma_frame(cb.REG_DST_MAC_LO, [v for _, v in early]))
    late = (cb.REG_SRC_MAC_HI, 0x4455)
    sc.rx(5, cb.rma_frame(late[0], [late[1]]))
    apply(before, [late])
    apply(regs, early + [late])
    sc.slot(1, 2, [sc.variant(before, weights), sc.variant(regs, weights)])
    sc.slot(1, 2, [len(sc.variants) - 2, len(sc.variants) - 1], FLAG_MUST_DELIVER | FLAG_SAME_AS_PREVIOUS)

    # RB_COUNT per carrier, rewriting the destination address that the eth reset left open
    group = 6
    writes = early
    for counts, lane_rbs in RB_COUNT_SLOTS:
        writes = writes + [(cb.REG_RB_COUNT + 4 * c, counts[c]) for c in range(cb.CARRIERS)]
        for frame in cb.register_frames(writes):
            sc.rx(group, frame)
        apply(regs, writes)
        sc.slot(1, lane_rbs, [sc.variant(regs, weights)])
        group += 1
        writes = []

    # two messages of 64 bytes back to back, then a run of six, each taken whole
    regs.apply_commit()
    regs.weights = [list(w) for w in weights]

    def largest(address):
        return cb.rma_frame(address, [rng.getrandbits(24) for _ in range(16)])

    pair = [largest(cb.REG_WEIGHT), largest(cb.REG_WEIGHT + 64)]
    frames = [(pair[0], False, 8), (pair[1], False, 0), (cb.rma_frame(cb.REG_COMMIT, [1]), False, 40)]
    group_of(frames, group)
    with_pair = regs.apply_commit()
    sc.slot(1, BACK_TO_BACK_RBS, [sc.variant(regs, weights)])
    group += 1
    run = [largest(cb.REG_WEIGHT + 0x100 * lane + 64 * half) for lane in (1, 2) for half in (0, 1)]
    run += [largest(cb.REG_EAXC_ID), largest(cb.REG_WEIGHT + 0x300)]
    frames = [(frame, False, 0) for frame in run] + [(cb.rma_frame(cb.REG_COMMIT, [1]), False, 0)]
    frames[0] = (frames[0][0], False, 40)
    group_of(frames, group)
    sc.slot(1, BACK_TO_BACK_RBS, [sc.variant(regs, with_pair)])
    sc.slot(1, BACK_TO_BACK_RBS, [sc.variant(regs, regs.apply_commit())])
    return sc


BACK_TO_BACK_RBS = 8


# counts and lane blocks; every carrier sees each bit of q at 0 and at 1
RB_COUNT_SLOTS = [
    ([30, 34, 23, 29], 34),
    ([34, 23, 29, 30], 34),
    ([23, 29, 30, 34], 34),
    ([29, 30, 34, 23], 34),
    ([50, 7, 1, 40], 45),
]


CROSSING_BURSTS = 4


def crossing():
    sc = Scenario("crossing", 9)
    rng = random.Random(909)
    weights = random_weights(rng)
    regs = configured(sc, 0, rng, [6, 6, 1, 1], weights=weights)
    sc.slot(2, 6, [sc.variant(regs, ZERO)])
    sc.slot(2, 6, [sc.variant(regs, weights)])
    for burst in range(CROSSING_BURSTS):
        for _ in range(12):
            start = rng.randrange(16)
            values = [rng.getrandbits(16) for _ in range(rng.randint(1, 16 - start))]
            frame = cb.rma_frame(cb.REG_EAXC_ID + 4 * start, values)
            apply(regs, cb.parse_rma(frame))
            sc.rx(1 + burst, frame)
        sc.slot(2, 6, [sc.variant(regs, weights)])
    return sc


RESET_TRANSFER_OFFSETS = 8


def resets():
    sc = Scenario("resets", 10)
    rng = random.Random(1010)
    weights = random_weights(rng)
    writes = base_writes(rng, [3, 1, 1, 1], False, weights)
    regs = cb.Registers()
    apply(regs, writes)
    for frame in cb.register_frames(writes):
        sc.rx(0, frame)
    zero = sc.variant(regs, ZERO)
    full = sc.variant(regs, weights)
    sc.slot(1, 3, [zero])
    sc.slot(1, 3, [full])

    # core reset alone, configuration from the first cycle after it
    sc.slot(1, 3, [full], 0)
    sc.slot(1, 3, [zero])
    sc.slot(1, 3, [full])

    # eth reset alone, a frame in the first cycle after it, then one later
    group = 1
    sc.slot(1, 3, [full], 0)
    first = cb.rma_frame(cb.REG_DST_MAC_LO, [0x01020304, 0x0506])
    later = cb.rma_frame(cb.REG_SRC_MAC_LO, [0x0708090A, 0x0B0C])
    sc.rx(group, first)
    sc.rx(group + 1, later)
    group += 2
    without = regs.copy()
    apply(without, cb.parse_rma(later))
    apply(regs, cb.parse_rma(first) + cb.parse_rma(later))
    old_variant = sc.variant(without, weights)
    new_variant = sc.variant(regs, weights)
    sc.slot(1, 3, [old_variant, new_variant])
    sc.slot(1, 3, [old_variant, new_variant], FLAG_MUST_DELIVER | FLAG_SAME_AS_PREVIOUS)

    # both resets together at the minimum length, then with the eth reset late
    cut = [old_variant, new_variant]
    for _ in range(2):
        sc.slot(1, 3, cut, 0)
        sc.slot(1, 3, [zero])
        sc.slot(1, 3, [full])
        cut = [full]
    regs = cb.Registers()
    apply(regs, writes)

    # eth reset at each cycle of a configuration transfer
    for offset in range(RESET_TRANSFER_OFFSETS):
        value = 0x00C0FFEE + offset
        frame = cb.rma_frame(cb.REG_DST_MAC_LO, [value, 0x0C00 + offset])
        sc.rx(group, frame)
        group += 1
        before = regs.copy()
        apply(regs, cb.parse_rma(frame))
        taken = sc.variant(regs, weights)
        kept = sc.variant(before, weights)
        sc.slot(1, 3, [kept, taken])
        # the next case starts from whichever outcome was seen
        sc.slot(1, 3, [kept, taken], FLAG_MUST_DELIVER | FLAG_SAME_AS_PREVIOUS)
        restore = cb.rma_frame(cb.REG_DST_MAC_LO, [before.dst_mac_lo, before.dst_mac_hi])
        sc.rx(group, restore)
        group += 1
        regs = before.copy()
        sc.slot(1, 3, [sc.variant(regs, weights)])

    # one side's reset at each half eth_clk period after a weight message has been
    # committed to the FIFO and the window has opened on a held slot; the core
    # reset is followed by the whole configuration, the eth reset by the weights
    # that the message overwrote
    for offset in range(ONE_SIDED_OFFSETS):
        for core in (True, False):
            lane = offset % cb.LANES
            values = [cb.pack_weight(rng.randint(-2048, 2047), rng.randint(-2048, 2047))
                      for _ in range(16)]
            sc.rx(group, cb.rma_frame(cb.REG_WEIGHT + 0x100 * lane, values))
            group += 1
            sc.slot(1, 3, [full], 0)
            if core:
                sc.slot(1, 3, [zero])
            else:
                restore = [(cb.REG_WEIGHT + 0x100 * lane + 4 * i, weights[lane][i]) for i in range(16)]
                for frame in cb.register_frames(restore + [(cb.REG_COMMIT, 1)]):
                    sc.rx(group, frame)
                group += 1
                sc.slot(1, 3, [full])
            sc.slot(1, 3, [full])

    # held by the window until scan mode, sent on scan_clk, then both resets
    sc.slot(1, 3, [full])
    sc.slot(1, 3, [zero])
    sc.slot(1, 3, [full])
    return sc


ONE_SIDED_OFFSETS = 8


def ids():
    sc = Scenario("ids", 11)
    rng = random.Random(1111)
    weights = random_weights(rng)
    regs = configured(sc, 0, rng, [3, 3, 1, 1], weights=weights)
    zero = sc.variant(regs, ZERO)
    full = sc.variant(regs, weights)

    # slot_sync runs for three slots before the lanes send
    sc.slot(1, 3, [zero], pulses=3)
    sc.slot(1, 3, [full])
    sc.slot(1, 3, [full])

    # lane 3 sends one subcarrier more ahead of this slot's marker, so the
    # markers disagree and the slot is lost; the next one locks again
    sc.slot(1, 3, [full], FLAG_MUST_BE_ABSENT)
    sc.slot(1, 3, [full])
    sc.slot(1, 3, [full])

    # a core reset, then slot_sync for two slots before the lanes send
    sc.slot(1, 3, [zero], pulses=2)
    sc.slot(1, 3, [full])
    return sc


def mac_limit():
    sc = Scenario("mac_limit", 12)
    rng = random.Random(1212)
    weights = random_weights(rng)
    regs = configured(sc, 0, rng, [cb.MAX_RB_COUNT] * cb.CARRIERS, weights=weights)
    sc.slot(1, 1, [sc.variant(regs, ZERO)])
    full = sc.variant(regs, weights)

    # tready at the least share, then the window low once a message set
    for _ in range(2):
        sc.slot(2, cb.MAX_RB_COUNT, [full], FLAG_MUST_DELIVER | FLAG_REPEAT_SYMBOL)
    return sc


SECTION_SLOT_RBS = 2
SECTION_TRAFFIC_RBS = 8
SECTION_TRAFFIC_SLOT = 20
SECTION_TRAFFIC_STREAMS = [3, 6, 9, 12]
SECTION_WIDE_RBS = 258
SECTION_RESET_SLOT = 28
SECTION_STREAMS = cb.CARRIERS * cb.BEAMS


def section_values(rng, count, taken, complements=False):
    """Section IDs with three unequal nibbles, each unlike every value in taken.
    With complements, the complement of each value is kept free too."""
    values = []
    while len(values) < count:
        value = rng.getrandbits(12)
        if len({value >> 8, (value >> 4) & 0xF, value & 0xF}) < 3:
            continue
        if value in taken or (complements and value ^ 0xFFF in taken):
            continue
        taken.add(value)
        if complements:
            taken.add(value ^ 0xFFF)
        values.append(value)
    return values


def section_id():
    sc = Scenario("section_id", 13)
    rng = random.Random(1313)
    weights = random_weights(rng)
    regs = configured(sc, 0, rng, [SECTION_TRAFFIC_RBS] * cb.CARRIERS, weights=weights)
    initial = regs.copy()
    taken = {0}

    def noise():
        # bits 31:12 are not part of the register
        return rng.getrandbits(20) << 12

    def send(frames, during=False):
        """Frames sent ahead of the next slot, or during the last one."""
        group = len(sc.slots) - 1 if during else len(sc.slots)
        for frame in frames:
            apply(regs, cb.parse_rma(frame))
            sc.rx(group, frame)

    def slot(lane_rbs):
        assert len(set(regs.section_id)) == SECTION_STREAMS
        sc.slot(1, lane_rbs, [sc.variant(regs, weights)])

    sc.slot(1, SECTION_SLOT_RBS, [sc.variant(regs, ZERO)])

    # between slots, one message of 16 registers, then each register alone with
    # its complement, so that every bit is seen at 0 and at 1
    first = section_values(rng, SECTION_STREAMS, taken, complements=True)
    send([cb.rma_frame(cb.REG_SECTION_ID, [v | noise() for v in first])])
    slot(SECTION_SLOT_RBS)
    for stream in rng.sample(range(SECTION_STREAMS), SECTION_STREAMS):
        before = list(regs.section_id)
        send([cb.rma_frame(cb.REG_SECTION_ID + 4 * stream, [(first[stream] ^ 0xFFF) | noise()])])
        assert [s for s in range(SECTION_STREAMS) if regs.section_id[s] != before[s]] == [stream]
        slot(SECTION_SLOT_RBS)

    # across both ends of the bank, where 0x00F8, 0x00FC and 0x0140 are ignored
    ignored = section_values(rng, 3, taken)
    ends = section_values(rng, 3, taken)
    values = [ignored[0], ignored[1], ends[0], ends[1]]
    send([cb.rma_frame(cb.REG_SECTION_ID - 8, [v | noise() for v in values])])
    slot(SECTION_SLOT_RBS)
    top = cb.REG_SECTION_ID + 4 * (SECTION_STREAMS - 1)
    send([cb.rma_frame(top, [ends[2] | noise(), ignored[2] | noise()]),
          cb.rma_frame(cb.REG_VLAN, [(1 << 16) | rng.getrandbits(16)])])
    assert [regs.section_id[s] for s in (0, 1, SECTION_STREAMS - 1)] == ends
    slot(SECTION_SLOT_RBS)

    # in mid-traffic
    # Each group lands halfway through a slot whose messages are open, so that
    # slot keeps the old values and the next one takes the new ones.
    assert len(sc.slots) == SECTION_TRAFFIC_SLOT
    third = section_values(rng, SECTION_STREAMS, taken, complements=True)
    slot(SECTION_TRAFFIC_RBS)
    send([cb.rma_frame(cb.REG_SECTION_ID, [v | noise() for v in third])], during=True)
    alone = section_values(rng, len(SECTION_TRAFFIC_STREAMS), taken)
    for stream, value in zip(SECTION_TRAFFIC_STREAMS, alone):
        slot(SECTION_TRAFFIC_RBS)
        send([cb.rma_frame(cb.REG_SECTION_ID + 4 * stream, [value | noise()])], during=True)
    slot(SECTION_TRAFFIC_RBS)

    # startPrbu 257 in the last message of every stream, tagged and then untagged
    wide = [(cb.REG_RB_COUNT + 4 * c, cb.MAX_RB_COUNT) for c in range(cb.CARRIERS)]
    wide += [(cb.REG_SECTION_ID + 4 * s, v ^ 0xFFF) for s, v in enumerate(third)]
    send(cb.register_frames(wide))
    slot(SECTION_WIDE_RBS)
    last = section_values(rng, SECTION_STREAMS, taken)
    untagged = [(cb.REG_VLAN, 0)] + [(cb.REG_SECTION_ID + 4 * s, v) for s, v in enumerate(last)]
    send(cb.register_frames(untagged))
    slot(SECTION_WIDE_RBS)

    # a core reset returns every section ID to 0
    assert len(sc.slots) == SECTION_RESET_SLOT
    sc.slot(1, SECTION_SLOT_RBS, [sc.variant(initial, ZERO)])
    sc.slot(1, SECTION_SLOT_RBS, [sc.variant(initial, weights)])
    return sc


CONTROL_RBS = 34
CONTROL_CASES = 4


def control():
    sc = Scenario("control", 14)
    rng = random.Random(1414)
    weights = random_weights(rng)
    regs = configured(sc, 0, rng, [CONTROL_RBS] * cb.CARRIERS, weights=weights)
    sc.slot(1, CONTROL_RBS, [sc.variant(regs, ZERO)])
    full = sc.variant(regs, weights)
    sc.slot(1, CONTROL_RBS, [full])

    # CONTROL cleared and set again inside each symbol, closing its open message early
    group = 1
    for _ in range(CONTROL_CASES):
        for value in (0, 1):
            sc.rx(group, cb.rma_frame(cb.REG_CONTROL, [value]))
            group += 1
        sc.slot(1, CONTROL_RBS, [full], FLAG_BLOCKS)
    sc.slot(1, CONTROL_RBS, [full])
    return sc


EDGE_RBS = 2
LANE_CLOCK_RESETS = 5
MARKER_RESETS = 2


def reset_edges():
    sc = Scenario("reset_edges", 15)
    rng = random.Random(1515)
    weights = random_weights(rng)
    regs = configured(sc, 0, rng, [EDGE_RBS] * cb.CARRIERS, weights=weights)
    zero = sc.variant(regs, ZERO)
    full = sc.variant(regs, weights)
    sc.slot(1, EDGE_RBS, [zero])
    sc.slot(1, EDGE_RBS, [full])

    # a core reset in the high time of fe_lane_clk during the second symbol, then
    # the whole configuration
    for _ in range(LANE_CLOCK_RESETS):
        sc.slot(2, EDGE_RBS, [full], 0)
        sc.slot(1, EDGE_RBS, [zero])
        sc.slot(1, EDGE_RBS, [full])

    # lane 0's slot marker at the second lane clock edge after a core reset, with
    # the registers cleared until the configuration follows three slots later
    for _ in range(MARKER_RESETS):
        for _ in range(3):
            sc.slot(1, EDGE_RBS, [zero], 0)
        sc.slot(1, EDGE_RBS, [zero])
        sc.slot(1, EDGE_RBS, [full])
        sc.slot(1, EDGE_RBS, [full])
    return sc


HEADER_RBS = 2
HEADER_SLOTS = 9
HEADER_SYMBOLS = 14
VLAN_WRITES = 120
VLAN_WRITE_CYCLES = 64


def vlan_tci(pair):
    """Even TCI of the tagged state of one pair of writes, both bytes unlike every other pair's."""
    return (0x1000 + 0x0202 * pair) & 0xFFFF


def header_state():
    sc = Scenario("header_state", 2)
    rng = random.Random(1616)
    weights = random_weights(rng)
    regs = configured(sc, 0, rng, [HEADER_RBS] * cb.CARRIERS, weights=weights)
    sc.slot(1, HEADER_RBS, [sc.variant(regs, ZERO)])
    sc.slot(1, HEADER_RBS, [sc.variant(regs, weights)])

    # VLAN by turns on with an even TCI and off with the next odd one, one write
    # every 64 eth_clk cycles. The tagged variant stands for every TCI held, which
    # the bench checks apart.
    assert VLAN_WRITES % 2 == 0 and vlan_tci(VLAN_WRITES // 2 - 1) < 0xFFFF
    for pair in range(VLAN_WRITES // 2):
        for value in ((1 << 16) | vlan_tci(pair), vlan_tci(pair) + 1):
            frame = cb.rma_frame(cb.REG_VLAN, [value])
            sc.rx(1, frame, idle_before=VLAN_WRITE_CYCLES + len(frame) // -8)
    tagged = regs.copy()
    tagged.vlan = 1 << 16
    untagged = sc.variant(regs, weights)
    either = [untagged, sc.variant(tagged, weights)]
    for _ in range(HEADER_SLOTS):
        sc.slot(HEADER_SYMBOLS, HEADER_RBS, either)
    sc.slot(1, HEADER_RBS, [untagged])
    return sc


# blocks of the sizes that give 1, 2, 3, 4 and 8 beats, then RB_COUNT at the limit
OVERHEAD_RBS = [1, 2, 4, 6, 17]
OVERHEAD_BEATS = [1, 2, 3, 4, 8]
LIMIT_RBS = [2, 3]
LIMIT_SYMBOLS = 24


def tx_overhead():
    sc = Scenario("tx_overhead", 5)
    rng = random.Random(1717)
    weights = random_weights(rng)
    regs = configured(sc, 0, rng, [OVERHEAD_RBS[0]] * cb.CARRIERS, weights=weights)
    sc.slot(1, OVERHEAD_RBS[0], [sc.variant(regs, ZERO)])
    assert [cb.message_beats(rbs) for rbs in OVERHEAD_RBS] == OVERHEAD_BEATS
    group = 1
    for index, rbs in enumerate(OVERHEAD_RBS + LIMIT_RBS):
        if index:
            writes = [(cb.REG_RB_COUNT + 4 * c, rbs) for c in range(cb.CARRIERS)]
            for frame in cb.register_frames(writes):
                sc.rx(group, frame)
            apply(regs, writes)
            group += 1
        symbols = 1 if index < len(OVERHEAD_RBS) else LIMIT_SYMBOLS
        sc.slot(symbols, rbs, [sc.variant(regs, weights)])
    return sc


SHORT_RBS = 24
SHORT_SYMBOLS = [13, 18, 1]
TAIL_RBS = 32
TAIL_SYMBOL = 17


def short_symbol():
    sc = Scenario("short_symbol", 6)
    rng = random.Random(1818)
    weights = random_weights(rng)
    regs = configured(sc, 0, rng, [SHORT_RBS] * cb.CARRIERS, weights=weights)
    sc.slot(1, SHORT_RBS, [sc.variant(regs, ZERO)])
    full = sc.variant(regs, weights)
    sc.slot(1, SHORT_RBS, [full])
    for blocks in SHORT_SYMBOLS:
        sc.slot(1, blocks, [full])
        sc.slot(1, SHORT_RBS, [full])

    # a one-block tail behind a set of 16-block messages that tready holds, so
    # that the next symbol's messages find both slots held and are dropped; the
    # tail and a planned message of 16 blocks need 9 rows
    assert cb.symbol_messages(TAIL_RBS, TAIL_SYMBOL) == [(0, 16), (16, 1)]
    assert cb.message_beats(1) + cb.message_beats(16) > 8
    writes = [(cb.REG_RB_COUNT + 4 * c, TAIL_RBS) for c in range(cb.CARRIERS)]
    for frame in cb.register_frames(writes):
        sc.rx(1, frame)
    apply(regs, writes)
    wide = sc.variant(regs, weights)
    sc.slot(1, TAIL_SYMBOL, [wide])
    sc.slot(1, TAIL_RBS, [wide], FLAG_CHECK_DROPS)
    sc.slot(1, TAIL_RBS, [wide], FLAG_MUST_DELIVER | FLAG_CHECK_DROPS)
    return sc


EARLY_SHORT_RBS = 18
EARLY_CONTROL_SLOTS = 2


def early_close():
    sc = Scenario("early_close", 3)
    rng = random.Random(1919)
    weights = random_weights(rng)
    regs = configured(sc, 0, rng, [cb.MAX_RB_COUNT] * cb.CARRIERS, weights=weights)
    sc.slot(1, 1, [sc.variant(regs, ZERO)])
    full = sc.variant(regs, weights)

    # a 17-block message and a one-block tail in the two slots of every stream
    # when the full symbol behind them opens its first message
    assert cb.symbol_messages(cb.MAX_RB_COUNT, EARLY_SHORT_RBS) == [(0, 17), (17, 1)]
    sc.slot(1, EARLY_SHORT_RBS, [full])
    sc.slot(1, cb.MAX_RB_COUNT, [full])

    # CONTROL cleared and set again in every symbol
    group = 1
    for _ in range(EARLY_CONTROL_SLOTS):
        for value in (0, 1):
            sc.rx(group, cb.rma_frame(cb.REG_CONTROL, [value]))
            group += 1
        sc.slot(1, cb.MAX_RB_COUNT, [full], FLAG_BLOCKS)
    return sc


CUT_RBS = 23


def cut_symbol():
    sc = Scenario("cut_symbol", 7)
    rng = random.Random(2020)
    weights = random_weights(rng)
    regs = configured(sc, 0, rng, [cb.MAX_RB_COUNT] * cb.CARRIERS, vlan=True, weights=weights)
    sc.slot(1, 1, [sc.variant(regs, ZERO)])
    full = sc.variant(regs, weights)

    # a full symbol, then one cut short at 23 blocks and at once a full one; with
    # the tag the 17-block message takes 8 rows and the 6-block tail 4
    assert cb.symbol_messages(cb.MAX_RB_COUNT, CUT_RBS) == [(0, 17), (17, 6)]
    assert cb.message_beats(17, vlan=True) == 8
    sc.slot(1, cb.MAX_RB_COUNT, [full])
    sc.slot(1, CUT_RBS, [full])
    sc.slot(1, cb.MAX_RB_COUNT, [full])
    return sc


def control_gap():
    sc = Scenario("control_gap", 8)
    rng = random.Random(2121)
    weights = random_weights(rng)
    regs = configured(sc, 0, rng, [cb.MAX_RB_COUNT] * cb.CARRIERS, vlan=True, weights=weights)
    sc.slot(1, 1, [sc.variant(regs, ZERO)])
    full = sc.variant(regs, weights)
    sc.slot(1, cb.MAX_RB_COUNT, [full])

    # CONTROL cleared and set again a block time later in the third slot
    for group, value in ((1, 0), (2, 1)):
        sc.rx(group, cb.rma_frame(cb.REG_CONTROL, [value]))
    sc.slot(1, cb.MAX_RB_COUNT, [full], FLAG_BLOCKS)
    sc.slot(1, cb.MAX_RB_COUNT, [full])
    return sc


CONTROL_SHORT_RBS = 2


def control_short():
    sc = Scenario("control_short", 9)
    rng = random.Random(2222)
    weights = random_weights(rng)
    regs = configured(sc, 0, rng, [cb.MAX_RB_COUNT] * cb.CARRIERS, vlan=True, weights=weights)
    sc.slot(1, 1, [sc.variant(regs, ZERO)])
    full = sc.variant(regs, weights)
    sc.slot(1, cb.MAX_RB_COUNT, [full])

    # CONTROL cleared and set again a block time later in the third slot, then
    # at once a 2-block symbol and a full one
    for group, value in ((1, 0), (2, 1)):
        sc.rx(group, cb.rma_frame(cb.REG_CONTROL, [value]))
    sc.slot(1, cb.MAX_RB_COUNT, [full], FLAG_BLOCKS)
    assert cb.symbol_messages(cb.MAX_RB_COUNT, CONTROL_SHORT_RBS) == [(0, 2)]
    sc.slot(1, CONTROL_SHORT_RBS, [full])
    sc.slot(1, cb.MAX_RB_COUNT, [full])
    return sc


RUNS = {
    "workload": workload,
    "skew": skew,
    "lock": lock,
    "core_reset": lambda: reset_run("core_reset", 4, True),
    "eth_reset": lambda: reset_run("eth_reset", 5, False),
    "window": window,
    "weights": weights_run,
    "parser": parser,
    "crossing": crossing,
    "resets": resets,
    "ids": ids,
    "mac_limit": mac_limit,
    "section_id": section_id,
    "control": control,
    "reset_edges": reset_edges,
    "header_state": header_state,
    "tx_overhead": tx_overhead,
    "short_symbol": short_symbol,
    "early_close": early_close,
    "cut_symbol": cut_symbol,
    "control_gap": control_gap,
    "control_short": control_short,
}


# file writing

def hex_lines(words, width):
    digits = width // 4
    return ["%0*x" % (digits, w) for w in words]


def frame_beats(frame, beat_bytes):
    beats = []
    for offset in range(0, len(frame), beat_bytes):
        chunk = frame[offset:offset + beat_bytes]
        beats.append(int.from_bytes(chunk, "little"))
    return beats


def marker_ids(sc):
    """IDs that each slot's marker takes, with slot_sync driven as the testbench
    drives it: the slot's extra pulses and then its own, all after the last
    lane's marker of the slot before and ahead of the slot's first lane word."""
    latest = cb.SlotIds()
    taken = []
    for slot_index, (_, _, _, flags, pulses) in enumerate(sc.slots):
        for pulse in range(pulses):
            latest.cycle(pulse=cb.foreign_ids(slot_index, pulse))
        latest.cycle(pulse=cb.slot_ids(slot_index))
        if flags & FLAG_MUST_BE_ABSENT:
            # no combined marker; a frame of this slot, if any came, would carry these
            taken.append(latest.latest)
        else:
            taken.append(latest.cycle(marker=True))
    return taken


def expected_frames(sc):
    """Every frame that any allowed variant of every slot can send."""
    rows = []
    cache = {}
    taken = marker_ids(sc)
    for slot_index, (symbols, lane_rbs, variants, flags, _) in enumerate(sc.slots):
        for variant_index in variants:
            variant = sc.variants[variant_index]
            key = (slot_index, id(variant))
            if key not in cache:
                blocks = cb.combine_slot(sc.seed, slot_index, symbols, lane_rbs, variant.active,
                                         bool(flags & FLAG_REPEAT_SYMBOL))
                build = cb.block_frames if flags & FLAG_BLOCKS else cb.slot_messages
                cache[key] = build(variant.regs, slot_index, symbols, lane_rbs, blocks, ids=taken[slot_index])
            for stream, symbol, start, frame in cache[key]:
                rows.append((slot_index, variant_index, stream, symbol, start, frame))
    return rows


def write_case(sc, folder, command):
    banner = "// generated by %s\n" % command

    def write(suffix, lines):
        with open(os.path.join(folder, "%s_%s.hex" % (sc.name, suffix)), "w") as handle:
            handle.write(banner)
            handle.write("\n".join(lines) + "\n")

    slot_words = []
    for symbols, lane_rbs, variants, flags, pulses in sc.slots:
        word = (symbols | (lane_rbs << 8) | (sc.seed << 20) | (flags << 24) | (len(variants) << 56)
                | (pulses << 59))
        for position, variant in enumerate(variants):
            word |= variant << (32 + 8 * position)
        slot_words.append(word)
    write("slots", hex_lines(slot_words, 64))

    rx_beats = []
    rx_index = []
    for group, frame, fcs_error, idle in sc.rx_frames:
        rx_index.append(len(rx_beats) | (len(frame) << 24) | (int(fcs_error) << 36)
                        | (group << 40) | (idle << 48))
        rx_beats += frame_beats(frame, 8)
    write("rx", hex_lines(rx_beats, 64))
    write("rxidx", hex_lines(rx_index, 64))

    tx_words = []
    tx_index = []
    payloads = {}
    for slot_index, variant, stream, symbol, start, frame in expected_frames(sc):
        vlan = int.from_bytes(frame[12:14], "big") == cb.ETHERTYPE_VLAN
        header_bytes = 36 if vlan else 32
        head, payload = frame[:header_bytes], frame[header_bytes:]
        if payload not in payloads:
            payloads[payload] = len(tx_words)
            tx_words += frame_beats(payload, 8)
        header_offset = len(tx_words)
        tx_words += frame_beats(head, 8)
        tx_index.append(variant | (header_offset << 8) | (payloads[payload] << 28)
                        | ((len(payload) // cb.RB_BYTES) << 48) | (int(vlan) << 53)
                        | (slot_index << 54) | (symbol << 70) | (stream << 76))
    write("tx", hex_lines(tx_words, 64))
    write("txidx", hex_lines(tx_index, 80))
    return len(sc.slots), len(sc.rx_frames), len(tx_index), len(tx_words)


def main():
    parser_ = argparse.ArgumentParser(description=__doc__)
    parser_.add_argument("--out", default=os.path.join("tests", "cases"))
    parser_.add_argument("runs", nargs="*", default=sorted(RUNS))
    args = parser_.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for name in args.runs:
        sc = RUNS[name]()
        counts = write_case(sc, args.out, "python3 model/gen_cases.py %s" % name)
        print("%-10s slots %3d  rx frames %3d  tx frames %4d  tx words %6d" % ((name,) + counts))


if __name__ == "__main__":
    main()
