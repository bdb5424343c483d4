import os
import sys
import unittest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import creekbed as cb


class Compression(unittest.TestCase):
    def test_exponent_zero_keeps_values(self):
        values = [255, -256] + [0] * 22
        exponent, mantissas = cb.compress_block(values)
        self.assertEqual(exponent, 0)
        self.assertEqual(mantissas[:2], [255, -256])

    def test_511_saturates_at_exponent_1(self):
        exponent, mantissas = cb.compress_block([511] + [0] * 23)
        self.assertEqual(exponent, 1)
        self.assertEqual(mantissas[0], 255)

    def test_rounding_ties_go_up(self):
        exponent, mantissas = cb.compress_block([300, 3, -3, -5] + [0] * 20)
        self.assertEqual(exponent, 1)
        self.assertEqual(mantissas[:4], [150, 2, -1, -2])

    def test_negative_limit_uses_smaller_exponent(self):
        exponent, _ = cb.compress_block([-512] + [0] * 23)
        self.assertEqual(exponent, 1)
        exponent, _ = cb.compress_block([-513] + [0] * 23)
        self.assertEqual(exponent, 2)

    def test_full_scale_sum_takes_exponent_10(self):
        exponent, mantissas = cb.compress_block([-(1 << 18), (1 << 18) - 1] + [0] * 22)
        self.assertEqual(exponent, 10)
        self.assertEqual(mantissas[:2], [-256, 255])

    def test_block_packing(self):
        block = cb.pack_block(3, [-1] + [0] * 22 + [1])
        self.assertEqual(len(block), 28)
        self.assertEqual(block[0], 0x03)
        self.assertEqual(block[1], 0xFF)
        self.assertEqual(block[2], 0x80)
        self.assertEqual(block[27], 0x01)


class Beams(unittest.TestCase):
    def test_unit_weight_passes_samples(self):
        self.assertEqual(cb.beam_sample([(1000, -2000), (0, 0)], [(1024, 0), (0, 0)]), (1000, -2000))

    def test_complex_product(self):
        # (3 + 4j)(512 + 1024j) / 1024 = -2.5 + 5j, the tie rounds up
        self.assertEqual(cb.beam_sample([(3, 4), (0, 0)], [(512, 1024), (0, 0)]), (-2, 5))

    def test_saturation(self):
        self.assertEqual(cb.beam_sample([(32767, 32767), (32767, 32767)],
                                        [(2047, -2048), (2047, -2048)]), (32767, -64))
        self.assertEqual(cb.beam_sample([(-32768, 0), (-32768, 0)], [(2047, 0), (2047, 0)]),
                         (-32768, 0))

    def test_weight_layout(self):
        self.assertEqual(cb.weight_index(3, 2, 1), 29)
        self.assertEqual(cb.pack_weight(-1, 1), 0x001FFF)
        self.assertEqual(cb.unpack_weight(0x800_7FF), (2047, -2048))


class WeightSetRules(unittest.TestCase):
    def test_commit_with_write_takes_old_shadow(self):
        sets = cb.WeightSets()
        sets.cycle(write=(0, 5))
        sets.cycle(write=(0, 7), commit=True)
        self.assertEqual(sets.pending[0], 5)
        self.assertEqual(sets.shadow[0], 7)

    def test_slot_with_commit_takes_old_pending(self):
        sets = cb.WeightSets()
        sets.cycle(write=(1, 9))
        sets.cycle(commit=True, slot=True)
        self.assertEqual(sets.active[1], 0)
        sets.cycle(slot=True)
        self.assertEqual(sets.active[1], 9)


class CommitTiming(unittest.TestCase):
    def test_applied_after_the_last_lane(self):
        rule = cb.CommitRule()
        self.assertEqual(rule.cycle(commit_write=True, slot_lanes=range(7)), (False, False))
        self.assertEqual(rule.cycle(commit_write=True), (False, False))
        self.assertEqual(rule.cycle(slot_lanes=[7]), (False, False))
        self.assertEqual(rule.cycle(), (True, False))
        self.assertEqual(rule.cycle(slot_lanes=range(8)), (False, False))
        self.assertEqual(rule.cycle(), (False, False))

    def test_rounds_end_without_a_commit(self):
        rule = cb.CommitRule()
        rule.cycle(slot_lanes=range(8))
        rule.cycle(slot_lanes=range(3))
        self.assertEqual(rule.cycle(commit_write=True), (False, False))
        self.assertEqual(rule.cycle(slot_lanes=range(3, 8)), (False, False))
        self.assertEqual(rule.cycle(), (True, False))


class WritesWhileArmed(unittest.TestCase):
    def test_weight_writes_dropped_until_the_commit(self):
        rule = cb.CommitRule()
        self.assertEqual(rule.cycle(weight_write=True), (False, True))
        rule.cycle(commit_write=True)
        self.assertEqual(rule.cycle(weight_write=True, slot_lanes=range(8)), (False, False))
        self.assertEqual(rule.cycle(weight_write=True), (True, True))
        self.assertEqual(rule.cycle(weight_write=True), (False, True))

    def test_pending_set_holds_writes_before_commit(self):
        regs = cb.Registers()
        regs.write(cb.REG_WEIGHT + 4, 0x111)
        regs.write(cb.REG_COMMIT, 1)
        regs.write(cb.REG_WEIGHT + 4, 0x222)
        regs.write(cb.REG_WEIGHT + 0x100 + 8, 0x333)
        regs.write(cb.REG_CONTROL, 1)
        self.assertEqual(regs.control, 1)
        pending = regs.apply_commit()
        self.assertEqual(pending[0][1], 0x111)
        self.assertEqual(pending[1][2], 0)
        regs.write(cb.REG_WEIGHT + 4, 0x222)
        self.assertEqual(regs.weights[0][1], 0x222)

    def test_second_commit_while_armed_changes_nothing(self):
        regs = cb.Registers()
        regs.write(cb.REG_COMMIT, 1)
        regs.write(cb.REG_COMMIT, 1)
        self.assertEqual(regs.commits, 1)
        regs.write(cb.REG_COMMIT, 0)
        self.assertTrue(regs.commit_armed)


class LatestIds(unittest.TestCase):
    def test_marker_takes_latest_pulse(self):
        ids = cb.SlotIds()
        ids.cycle(pulse=(1, 2, 3))
        ids.cycle(pulse=(4, 5, 6))
        self.assertEqual(ids.cycle(marker=True), (4, 5, 6))

    def test_marker_without_pulse_repeats_ids(self):
        ids = cb.SlotIds()
        ids.cycle(pulse=(7, 1, 9))
        ids.cycle(marker=True)
        self.assertEqual(ids.cycle(marker=True), (7, 1, 9))

    def test_marker_with_pulse_takes_ids_before_it(self):
        ids = cb.SlotIds()
        ids.cycle(pulse=(1, 1, 1))
        self.assertEqual(ids.cycle(pulse=(2, 2, 2), marker=True), (1, 1, 1))
        self.assertEqual(ids.cycle(marker=True), (2, 2, 2))

    def test_widths_and_reset(self):
        ids = cb.SlotIds()
        ids.cycle(pulse=(0x1FF, 0x1F, 0x7F))
        self.assertEqual(ids.cycle(marker=True), (0xFF, 0xF, 0x3F))
        ids.reset()
        self.assertEqual(ids.cycle(marker=True), (0, 0, 0))

    def test_foreign_ids_differ_from_every_slot(self):
        used = {cb.slot_ids(k) for k in range(128)}
        for slot in range(12):
            for pulse in range(4):
                self.assertNotIn(cb.foreign_ids(slot, pulse), used)


class Segmentation(unittest.TestCase):
    def test_273_splits_into_17_and_sixteen_16(self):
        parts = cb.segments(273)
        self.assertEqual(len(parts), 17)
        self.assertEqual(parts[0], (0, 17))
        self.assertTrue(all(blocks == 16 for _, blocks in parts[1:]))
        self.assertEqual(parts[-1], (257, 16))

    def test_no_message_over_17_blocks(self):
        for count in range(1, 274):
            parts = cb.segments(count)
            self.assertEqual(len(parts), -(-count // 17))
            self.assertEqual(sum(b for _, b in parts), count)
            self.assertTrue(max(b for _, b in parts) <= 17)
            self.assertTrue(max(b for _, b in parts) - min(b for _, b in parts) <= 1)

    def test_rb_count_clamp(self):
        self.assertEqual(cb.clamp_rb_count(0), 1)
        self.assertEqual(cb.clamp_rb_count(300), 273)
        self.assertEqual(cb.clamp_rb_count(0x201), 1)

    def test_short_symbol_closes_open_message(self):
        self.assertEqual(cb.symbol_messages(273, 20), [(0, 17), (17, 3)])
        self.assertEqual(cb.symbol_messages(1, 2), [(0, 1)])

    def test_tail_leaves_no_room_for_a_full_message(self):
        self.assertEqual(cb.symbol_messages(32, 17), [(0, 16), (16, 1)])
        self.assertEqual(cb.message_beats(1) + cb.message_beats(16), 9)


class FreeSplit(unittest.TestCase):
    def setUp(self):
        self.regs = cb.Registers()
        self.regs.write(cb.REG_CONTROL, 1)
        self.regs.write(cb.REG_RB_COUNT + 4, 5)
        self.blocks = [[[[bytes([symbol, carrier, beam, rb]) + bytes(24) for rb in range(6)]
                         for beam in range(cb.BEAMS)] for carrier in range(cb.CARRIERS)]
                       for symbol in range(2)]

    def test_blocks_rebuild_every_message(self):
        pieces = {(stream, symbol, start): frame
                  for stream, symbol, start, frame in cb.block_frames(self.regs, 3, 2, 6, self.blocks)}
        self.assertEqual(len(pieces), 2 * (3 * 6 + 5) * cb.BEAMS)
        for stream, symbol, start, frame in cb.slot_messages(self.regs, 3, 2, 6, self.blocks):
            count = frame[29]
            parts = [pieces[(stream, symbol, start + i)] for i in range(count)]
            self.assertEqual(frame[32:], b"".join(part[32:] for part in parts))
            first = parts[0]
            for index in range(32):
                if index not in (16, 17, 29):
                    self.assertEqual(frame[index], first[index])
            self.assertEqual(first[29], 1)

    def test_nothing_while_disabled(self):
        self.regs.write(cb.REG_CONTROL, 0)
        self.assertEqual(cb.block_frames(self.regs, 3, 2, 6, self.blocks), [])

    def test_message_beats(self):
        self.assertEqual([cb.message_beats(k) for k in (1, 2, 3, 4, 6, 8, 9, 16, 17)], [1, 2, 2, 3, 4, 4, 5, 8, 8])
        self.assertEqual([cb.message_beats(k, vlan=True) for k in (1, 2, 8, 17)], [1, 2, 5, 8])


class Headers(unittest.TestCase):
    def setUp(self):
        self.regs = cb.Registers()
        self.regs.write(cb.REG_DST_MAC_LO, 0x33445566)
        self.regs.write(cb.REG_DST_MAC_HI, 0x1122)
        self.regs.write(cb.REG_SRC_MAC_LO, 0x99AABBCC)
        self.regs.write(cb.REG_SRC_MAC_HI, 0x7788)
        self.regs.write(cb.REG_EAXC_ID + 4 * 6, 0xBEEF)

    def test_untagged_header(self):
        header = cb.iq_header(self.regs, 6, 0x42, (0x12, 0x5, 0x2D), 13, 257, 16)
        self.assertEqual(header.hex(), "112233445566" "778899aabbcc" "aefe" "1000" "01ce"
                         "beef" "4280" "10" "12" "5b" "4d" "000101" "10" "91" "00")

    def test_tagged_header(self):
        self.regs.write(cb.REG_VLAN, 0x1E00A)
        header = cb.iq_header(self.regs, 6, 0, (0, 0, 0), 0, 0, 17)
        self.assertEqual(len(header), 36)
        self.assertEqual(header[12:18].hex(), "8100e00aaefe")
        self.assertEqual(header[20:22].hex(), "01ea")

    def test_vlan_bit_off(self):
        self.regs.write(cb.REG_VLAN, 0x0E00A)
        self.assertEqual(len(cb.iq_header(self.regs, 0, 0, (0, 0, 0), 0, 0, 1)), 32)

    def test_untagged_section_id(self):
        self.regs.write(cb.REG_SECTION_ID + 4 * 6, 0xFFFFFABC)
        header = cb.iq_header(self.regs, 6, 0, (0, 0, 0), 0, 257, 16)
        self.assertEqual(header[26:30].hex(), "abc10110")

    def test_tagged_section_id(self):
        self.regs.write(cb.REG_VLAN, 0x1E00A)
        self.regs.write(cb.REG_SECTION_ID + 4 * 6, 0x5E7)
        header = cb.iq_header(self.regs, 6, 0, (0, 0, 0), 0, 513, 1)
        self.assertEqual(header[30:34].hex(), "5e720101")
        self.assertEqual(cb.iq_header(self.regs, 7, 0, (0, 0, 0), 0, 0, 1)[30:32].hex(), "0000")


class Configuration(unittest.TestCase):
    def test_round_trip(self):
        frame = cb.rma_frame(0x1104, [0x123456, 0xABCDEF])
        self.assertEqual(len(frame), 60)
        self.assertEqual(cb.parse_rma(frame), [(0x1104, 0x123456), (0x1108, 0xABCDEF)])

    def test_tagged_frame_is_accepted(self):
        frame = cb.rma_frame(0x10, [1], vlan_tci=0x0123)
        self.assertEqual(cb.parse_rma(frame), [(0x10, 1)])

    def test_dropped_frames(self):
        self.assertIsNone(cb.parse_rma(cb.rma_frame(0x10, [1]), fcs_error=True))
        self.assertIsNone(cb.parse_rma(cb.rma_frame(0x10, [1], read_write=0x10)))
        self.assertIsNone(cb.parse_rma(cb.rma_frame(0x10, [1], message_type=0)))
        self.assertIsNone(cb.parse_rma(cb.rma_frame(0x12, [1])))
        self.assertIsNone(cb.parse_rma(cb.rma_frame(0x10, [1] * 17)))
        self.assertIsNone(cb.parse_rma(cb.rma_frame(0x10, [1], payload_size=20)))
        self.assertIsNone(cb.parse_rma(cb.rma_frame(0x10, [1, 2], pad=False)[:-1]))

    def test_padding_is_ignored(self):
        frame = cb.rma_frame(0x10, [5], pad=False) + bytes(100)
        self.assertEqual(cb.parse_rma(frame), [(0x10, 5)])

    def test_register_map(self):
        regs = cb.Registers()
        regs.write(cb.REG_RB_COUNT + 8, 0)
        regs.write(0x000C, 0xFFFFFFFF)
        regs.write(0x1080, 0xFFFFFF)
        regs.write(0x1000 + 0x100 * 7 + 4 * 31, 0x1234567)
        self.assertEqual(regs.rb_count, [273, 273, 1, 273])
        self.assertEqual(regs.weights[7][31], 0x234567)
        self.assertEqual(sum(map(sum, regs.weights[:7])), 0)

    def test_section_id_bank(self):
        regs = cb.Registers()
        regs.write(cb.REG_SECTION_ID - 4, 0x111)
        regs.write(cb.REG_SECTION_ID + 4 * 15, 0x222)
        regs.write(cb.REG_SECTION_ID + 4 * 16, 0x333)
        regs.write(cb.REG_SECTION_ID + 4 * 5, 0x444)
        self.assertEqual(regs.section_id, [0] * 5 + [0x444] + [0] * 9 + [0x222])

    def test_frames_split_at_16_registers(self):
        frames = cb.register_frames([(0x1000 + 4 * i, i) for i in range(20)])
        self.assertEqual([len(cb.parse_rma(f)) for f in frames], [16, 4])


class Samples(unittest.TestCase):
    def test_generator_values(self):
        self.assertEqual(cb.xorshift32(1), 0x00042021)
        self.assertEqual(cb.lane_seed(8, 16, 3, 0), 0x943BBDD3)
        words = list(cb.slot_words(8, 1, 3, 1, 2))
        self.assertEqual(words[0][0], 0xBDCF38EB93B42E73)
        self.assertEqual(len(words), 2 * 12 * 4)
        self.assertEqual([w[1:] for w in (words[0], words[-1])], [(True, False, True), (False, True, False)])

    def test_repeat_gives_equal_symbols(self):
        words = list(cb.slot_words(1, 1, 0, 2, 1, repeat=True))
        self.assertEqual([w[0] for w in words[:48]], [w[0] for w in words[48:]])


if __name__ == "__main__":
    unittest.main()
