import random
import unittest

from cabac import make_context_table
from encoder import encode_slice
from generator import Profile, SyntaxGenerator
from handoff import buffer_words, mb_info
from packets import (
    NOT_COMPARED, TYPE_SLICE, bist_packet, escape, header, picture_packet, raw_packet, scaling_packet,
    slice_fields, slice_packet, status_packet, table_packet,
)
from parse import parse_slice, saturate_levels
from stream import BlockModel, expected_outputs
from syntax import I_16X16, I_NXN, Macroblock

TABLE = make_context_table()
STATUS = 1 << 65
LAST = 1 << 64


def encoded_slice(generator, first, count, qp, width, height, depth_luma=8, depth_chroma=8, t8x8=True):
    mbs = generator.slice_mbs(first, count, qp, 0, 0, t8x8)
    data, _ = encode_slice(mbs, first, width, height, qp, TABLE, t8x8, depth_luma, depth_chroma)
    return mbs, data


class SyntaxRoundTripTest(unittest.TestCase):

    def test_random_slices(self):
        for seed in range(24):
            rng = random.Random(seed)
            width, height = rng.randint(1, 5), rng.randint(1, 4)
            depth_luma, depth_chroma = rng.choice((8, 9, 10)), rng.choice((8, 9, 10))
            profile = Profile(kinds={"4x4": 3, "8x8": 2, "16x16": 2, "pcm": 1}, qp_delta_rate=0.5, escape_rate=0.05)
            generator = SyntaxGenerator(seed, width, height, depth_luma, depth_chroma, profile)
            first = rng.randrange(width * height)
            count = width * height - first
            qp = rng.randint(-6 * (depth_luma - 8), 51)
            t8x8 = rng.random() < 0.7
            mbs = generator.slice_mbs(first, count, qp, 0, 0, t8x8)
            data, _ = encode_slice(mbs, first, width, height, qp, TABLE, t8x8, depth_luma, depth_chroma)
            result = parse_slice(data, first, first + count, width, height, qp, 0, 0, t8x8, TABLE,
                                 depth_luma, depth_chroma)
            self.assertIsNone(result.error_address, "seed %d: %s" % (seed, result.reason))
            self.assertEqual(len(result.mbs), count)
            for mb, parsed in zip(mbs, result.mbs):
                self.assertEqual(mb.normalized(), parsed.syntax.normalized(), "seed %d MB %d" % (seed, parsed.address))
            self.assertLessEqual(result.bits_used, 8 * len(data))

    def test_slice_errors(self):
        generator = SyntaxGenerator(5, 4, 2, profile=Profile(kinds={"4x4": 1, "16x16": 1}))
        mbs, data = encoded_slice(generator, 0, 4, 30, 4, 2)
        self.assertEqual(parse_slice(data, 0, 3, 4, 2, 30, 0, 0, 1, TABLE).error_address, 3)
        early = parse_slice(data, 0, 6, 4, 2, 30, 0, 0, 1, TABLE)
        self.assertEqual((early.error_address, len(early.mbs)), (4, 4))
        short = parse_slice(data[:len(data) // 2], 0, 4, 4, 2, 30, 0, 0, 1, TABLE)
        self.assertIsNotNone(short.error_address)
        self.assertEqual(short.reason, "payload ran out")

    def test_unavailable_mode_is_an_error(self):
        mb = Macroblock(mb_type=I_16X16, pred16=0)
        data, _ = encode_slice([mb], 0, 2, 2, 26, TABLE, 1)
        result = parse_slice(data, 0, 1, 2, 2, 26, 0, 0, 1, TABLE)
        self.assertEqual(result.error_address, 0)

    def test_saturation(self):
        mb = Macroblock(mb_type=I_NXN, cbp_luma=1, cbp_chroma=1)
        mb.luma[0][3] = 40000
        mb.luma_dc[0] = 140000
        mb.chroma_dc[1][2] = -100000
        levels, saturated = saturate_levels(mb)
        self.assertTrue(saturated)
        self.assertEqual((levels.luma[0][3], levels.luma_dc[0], levels.chroma_dc[1][2]), (32767, 131071, -100000))


class HandoffTest(unittest.TestCase):

    def parsed(self, mbs, width=2, height=1):
        data, _ = encode_slice(mbs, 0, width, height, 26, TABLE, 1)
        return parse_slice(data, 0, len(mbs), width, height, 26, 0, 0, 1, TABLE).mbs

    def test_buffer_layout(self):
        eight = Macroblock(mb_type=I_NXN, transform_8x8=1, intra_modes=[2] * 4, cbp_luma=2, cbp_chroma=2)
        eight.luma8x8[1][2] = 5
        eight.luma8x8[1][63] = -3
        eight.chroma_ac[1][7][1] = -2
        intra16 = Macroblock(mb_type=I_16X16, pred16=2, cbp_luma=15)
        intra16.luma[3][0] = 7
        intra16.luma_dc[2] = -9
        first, second = self.parsed([eight, intra16])
        words = buffer_words(first)
        self.assertEqual(words[4 * 4 + 1], 5)
        self.assertEqual(words[4 * 7 + 3] >> 48, 0xFFFD)
        self.assertEqual(words[96 + 4 * 7 + 1], 0xFFFE)
        self.assertEqual(sum(1 for word in words if word), 3)
        self.assertEqual(buffer_words(second)[4 * 3], 7 << 16)
        info = mb_info(second, 2, 1)
        self.assertEqual((info["mb_x"], info["kind"], info["pic_last"], info["cbf_luma"]), (1, 1, 1, 1 << 3))
        self.assertEqual(info["dc_luma"][4], -9)
        self.assertEqual(mb_info(first, 2, 1)["cbf_cr"], 1 << 7)


class BlockModelTest(unittest.TestCase):

    def start(self, width=2, height=2, depth=8):
        model = BlockModel()
        model.run(picture_packet(width, height, depth, depth) + table_packet(TABLE))
        return model

    def test_reset_status_and_slice_without_configuration(self):
        generator = SyntaxGenerator(1, 2, 1)
        _, data = encoded_slice(generator, 0, 2, 26, 2, 1)
        stream = status_packet() + slice_packet(0, 2, 26, 0, 0, 1, data) + status_packet()
        outputs, notes, _ = expected_outputs(stream, TABLE)
        self.assertEqual(outputs, [STATUS, STATUS | 1 << 22])
        self.assertEqual([note.kind for note in notes], ["status", "status"])

    def test_picture_words_and_last_flag(self):
        model = self.start()
        generator = SyntaxGenerator(2, 2, 2)
        _, data = encoded_slice(generator, 0, 4, 26, 2, 2)
        outputs = model.run(slice_packet(0, 4, 26, 0, 0, 1, data))
        self.assertEqual(len(outputs), 4 * 128)
        self.assertEqual([index for index, word in enumerate(outputs) if word & LAST], [511])

    def test_gap_is_concealed_with_dc(self):
        model = self.start(3, 1)
        generator = SyntaxGenerator(3, 3, 1)
        _, data = encoded_slice(generator, 2, 1, 26, 3, 1)
        outputs = model.run(slice_packet(2, 3, 26, 0, 0, 1, data) + status_packet())
        self.assertEqual(outputs[:128], [0x0080008000800080] * 128)
        left_column = [row[15] for row in model.picture.luma]
        self.assertEqual(set(outputs[128:192]), {sum(left_column) + 8 >> 4 | (sum(left_column) + 8 >> 4) << 16
                                                 | (sum(left_column) + 8 >> 4) << 32
                                                 | (sum(left_column) + 8 >> 4) << 48})
        self.assertEqual(outputs[-1], STATUS | 2 << 48 | 0x1800 | 3 << 24 | 1 << 32)

    def test_configuration_completes_the_picture(self):
        model = self.start(2, 2)
        generator = SyntaxGenerator(4, 2, 2)
        _, data = encoded_slice(generator, 0, 1, 26, 2, 2)
        outputs = model.run(slice_packet(0, 1, 26, 0, 0, 1, data) + picture_packet(1, 1, 8, 8) + status_packet())
        self.assertEqual(len(outputs), 4 * 128 + 1)
        self.assertTrue(outputs[511] & LAST)
        self.assertEqual(outputs[-1], STATUS | 3 << 48 | 0x1800 | 1 << 24 | 1 << 32)

    def test_header_error_and_resynchronization(self):
        model = self.start()
        stream = header(0x09, 4) + [0x11223344] + [0x00000100, 0x12345678] + status_packet()
        outputs = model.run(stream)
        self.assertEqual(outputs, [STATUS | 1 << 16 | 0x1800 | 2 << 24 | 2 << 32])

    def test_truncated_packet_and_field_errors(self):
        model = self.start()
        generator = SyntaxGenerator(6, 2, 2)
        _, data = encoded_slice(generator, 0, 4, 26, 2, 2)
        escaped = escape(slice_fields(0, 4, 26, 0, 0, 1) + data)
        truncated = raw_packet(TYPE_SLICE, escaped, len(escaped) + 400)
        bad_fields = slice_packet(0, 5, 26, 0, 0, 1, data) + slice_packet(0, 4, 26, 13, 0, 1, data)
        outputs = model.run(truncated + bad_fields + status_packet())
        self.assertEqual(len(outputs), 4 * 128 + 1)
        self.assertEqual(outputs[-1] >> 16 & 0xFF, 0b110)

    def test_pcm_samples_cut_short(self):
        model = self.start(2, 1, 10)
        generator = SyntaxGenerator(7, 2, 1, 10, 10)
        mbs = generator.slice_mbs(0, 2, 26, 0, 0, True, ["4x4", "pcm"])
        data, _ = encode_slice(mbs, 0, 2, 1, 26, TABLE, True, 10, 10)
        self.assertIsNone(parse_slice(data, 0, 2, 2, 1, 26, 0, 0, 1, TABLE, 10, 10).error_address)

        # 640 bytes of 10-bit samples end the slice, so this cut falls inside them
        cut = data[:len(data) - 300]
        short = parse_slice(cut, 0, 2, 2, 1, 26, 0, 0, 1, TABLE, 10, 10)
        self.assertEqual((short.error_address, short.reason, len(short.mbs)), (1, "payload ran out", 1))

        outputs = model.run(slice_packet(0, 2, 26, 0, 0, 1, cut) + status_packet())
        self.assertEqual(len(outputs), 2 * 128 + 1)
        self.assertEqual(outputs[-1], STATUS | 1 << 48 | 0xA << 40 | 1 << 32 | 2 << 24 | 1 << 19 | 0x1800)

    def test_scaling_list_errors_and_bist(self):
        model = self.start()
        outputs = model.run(scaling_packet([16] * 16, [16] * 16, [0] * 16, [16] * 64) + bist_packet()
                            + status_packet() + table_packet(TABLE[:100]) + status_packet(activity=True)
                            + status_packet())
        self.assertEqual(outputs[0], STATUS | 1 << 23 | 0x1400 | 2 << 24 | 2 << 32)
        self.assertTrue(outputs[1] & NOT_COMPARED)
        self.assertEqual(outputs[2], STATUS | 1 << 23 | 0x1400 | 2 << 24 | 2 << 32)
        # a short load writes its 25 words; the rest of the table keeps the zeros BIST left
        self.assertEqual(model.table[99], TABLE[99])
        self.assertEqual(model.table[100], (0, 0))

    def test_core_reset_keeps_the_table(self):
        model = self.start()
        model.core_reset()
        self.assertEqual(model.table, TABLE)
        self.assertEqual(model.run(status_packet()), [STATUS])


if __name__ == "__main__":
    unittest.main()
