import random
import unittest

from cabac import (
    ArithmeticDecoder, ArithmeticEncoder, BitReader, BitWriter, context_state, decode_bins, make_context_table,
    pack_context_state,
)
from tables import RANGE_TAB_LPS, TRANS_IDX_LPS, TRANS_IDX_MPS


class TableTest(unittest.TestCase):

    def test_shapes_and_known_entries(self):
        self.assertEqual(len(RANGE_TAB_LPS), 64)
        self.assertEqual(RANGE_TAB_LPS[0], (128, 176, 208, 240))
        self.assertEqual(RANGE_TAB_LPS[62], (6, 7, 8, 9))
        self.assertEqual(TRANS_IDX_LPS[63], 63)
        self.assertEqual(TRANS_IDX_MPS[62], 62)
        for state in range(63):
            self.assertLessEqual(TRANS_IDX_LPS[state], state)

    def test_generated_table_is_fixed_and_in_range(self):
        table = make_context_table()
        self.assertEqual(table, make_context_table())
        self.assertEqual(len(table), 1024)
        for m, n in table:
            self.assertTrue(-45 <= m <= 64 and -64 <= n <= 127)

    def test_context_state(self):
        self.assertEqual(context_state(0, 64, 26), [0, 1])
        self.assertEqual(context_state(0, 63, 26), [0, 0])
        self.assertEqual(context_state(-45, -64, 51), [62, 0])
        self.assertEqual(context_state(64, 127, 51), [62, 1])
        # SliceQPY below zero (high bit depth) is clipped to 0 before use
        self.assertEqual(context_state(20, 70, -12), context_state(20, 70, 0))
        self.assertEqual(pack_context_state([5, 1]), 0x45)


class DecodingStepTest(unittest.TestCase):

    def test_lps_step_by_hand(self):
        # codIOffset = 511 from the first nine bits; range 510 gives qCodIRangeIdx 3 and rLPS 240.
        # 511 >= 270, so the LPS (1) is decoded, range becomes 240 and one renormalization reads a 0.
        bins, engine = decode_bins(b"\xff\x80", [("decision", 5)])
        self.assertEqual(bins, [1])
        self.assertEqual(engine.range, 480)
        self.assertEqual(engine.offset, 2 * (511 - 270))
        self.assertEqual(engine.reader.position, 10)

    def test_mps_step_by_hand(self):
        states = [[0, 0] for _ in range(1024)]
        bins, engine = decode_bins(b"\x00\x00", [("decision", 7)], states)
        self.assertEqual(bins, [0])
        self.assertEqual(engine.range, 270)
        self.assertEqual(states[7], [1, 0])
        self.assertEqual(engine.reader.position, 9)

    def test_bypass_and_terminate_by_hand(self):
        # offset 0x155 = 341 after init; bypass shifts in bit 9 (0): 682 >= 510, so 1, offset 172
        bins, engine = decode_bins(b"\xaa\xaa", [("bypass",), ("terminate",)])
        self.assertEqual(bins[0], 1)
        # terminate: range 508, offset 172 < 508, so 0 and no renormalization
        self.assertEqual(bins[1], 0)
        self.assertEqual(engine.range, 508)
        self.assertEqual(engine.offset, 172)


class RoundTripTest(unittest.TestCase):

    def test_random_bins(self):
        rng = random.Random(7)
        for trial in range(20):
            states_encode = [[rng.randrange(63), rng.randrange(2)] for _ in range(16)]
            states_decode = [list(state) for state in states_encode]
            writer = BitWriter()
            encoder = ArithmeticEncoder(writer)
            script = []
            for _ in range(rng.randint(1, 400)):
                kind = rng.choice(("decision", "decision", "bypass", "terminate"))
                value = rng.randrange(2) if kind != "terminate" else 0
                if kind == "decision":
                    ctx = rng.randrange(16)
                    value = states_encode[ctx][1] if rng.random() < 0.7 else 1 - states_encode[ctx][1]
                    encoder.decision(states_encode, ctx, value)
                elif kind == "bypass":
                    ctx = None
                    encoder.bypass(value)
                else:
                    ctx = None
                    encoder.terminate(0)
                script.append((kind, ctx, value))
            encoder.terminate(1)
            bit_count = len(writer)
            writer.align()
            decoder = ArithmeticDecoder(BitReader(writer.to_bytes()))
            decoder.start()
            for kind, ctx, value in script:
                if kind == "decision":
                    self.assertEqual(decoder.decision(states_decode, ctx), value)
                elif kind == "bypass":
                    self.assertEqual(decoder.bypass(), value)
                else:
                    self.assertEqual(decoder.terminate(), 0)
            self.assertEqual(decoder.terminate(), 1)
            # the decoder stops exactly after the stop bit written by the flush
            self.assertEqual(decoder.reader.position, bit_count)
            self.assertEqual(writer.bits[bit_count - 1], 1)
            self.assertFalse(decoder.reader.overrun)


if __name__ == "__main__":
    unittest.main()
