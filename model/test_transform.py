import unittest

from tables import FLAT_WEIGHTS_4X4, FLAT_WEIGHTS_8X8, chroma_qp, norm_adjust_8x8
from transform import (
    chroma_dc_transform, dequant_4x4, dequant_8x8, in_range, inverse_scan_4x4, inverse_transform_4x4,
    inverse_transform_8x8, luma_dc_transform, weights_from_zigzag,
)

FLAT4 = weights_from_zigzag(FLAT_WEIGHTS_4X4, 4)
FLAT8 = weights_from_zigzag(FLAT_WEIGHTS_8X8, 8)


def matrix(size, entries):
    result = [[0] * size for _ in range(size)]
    for (row, column), value in entries.items():
        result[row][column] = value
    return result


class InverseTransformTest(unittest.TestCase):

    def test_dc_only_4x4(self):
        self.assertEqual(inverse_transform_4x4(matrix(4, {(0, 0): 64})), [[1] * 4 for _ in range(4)])

    def test_first_horizontal_frequency_4x4(self):
        # row pass: e = (0, 0, 32, 64), f = (64, 32, -32, -64); each column then carries f0j alone,
        # so every row of r is ((64+32)>>6, (32+32)>>6, (-32+32)>>6, (-64+32)>>6)
        self.assertEqual(inverse_transform_4x4(matrix(4, {(0, 1): 64})), [[1, 1, 0, -1] for _ in range(4)])

    def test_first_vertical_frequency_4x4(self):
        self.assertEqual(inverse_transform_4x4(matrix(4, {(1, 0): 64})), [[1] * 4, [1] * 4, [0] * 4, [-1] * 4])

    def test_dc_only_8x8(self):
        self.assertEqual(inverse_transform_8x8(matrix(8, {(0, 0): 64})), [[1] * 8 for _ in range(8)])

    def test_8x8_single_coefficient_transposes(self):
        single = matrix(8, {(0, 3): 200})
        self.assertEqual(inverse_transform_8x8([list(row) for row in zip(*single)]),
                         [list(row) for row in zip(*inverse_transform_8x8(single))])

    def test_8x8_odd_basis(self):
        # d01 = 64: g = (0, 0, 0, 64, 0, -64, 0, 96), h1 = 24, h3 = 48, h5 = 80, h7 = 96, so the row is
        # k = (96, 80, 48, 24, -24, -48, -80, -96) and each output row is (k + 32) >> 6
        expected = [(value + 32) >> 6 for value in (96, 80, 48, 24, -24, -48, -80, -96)]
        self.assertEqual(inverse_transform_8x8(matrix(8, {(0, 1): 64})), [expected for _ in range(8)])


class ScalingTest(unittest.TestCase):

    def test_dequant_4x4_high_and_low_qp(self):
        coefficients = matrix(4, {(0, 0): 1, (1, 1): 1, (0, 1): -1})
        # QP 28: m = 4, shift 0; LevelScale = 16 * (16, 25, 20)
        self.assertEqual(dequant_4x4(coefficients, 28, FLAT4)[0][:2], [256, -320])
        self.assertEqual(dequant_4x4(coefficients, 28, FLAT4)[1][1], 400)
        # QP 10: m = 4, (c * 256 + 4) >> 3
        self.assertEqual(dequant_4x4(coefficients, 10, FLAT4)[0][0], 32)
        self.assertEqual(dequant_4x4(coefficients, 10, FLAT4)[0][1], (-320 + 4) >> 3)

    def test_dequant_keeps_transform_dc(self):
        self.assertEqual(dequant_4x4(matrix(4, {(0, 0): 1234}), 40, FLAT4, dc_from_transform=True)[0][0], 1234)

    def test_dequant_8x8(self):
        coefficients = matrix(8, {(0, 0): 1, (3, 5): 2})
        # QP 36: shift 0; QP 30: (c * LS + 1) >> 1
        self.assertEqual(dequant_8x8(coefficients, 36, FLAT8)[0][0], 16 * 20)
        self.assertEqual(dequant_8x8(coefficients, 30, FLAT8)[3][5], (2 * 16 * norm_adjust_8x8(0, 3, 5) + 1) >> 1)

    def test_luma_dc(self):
        # a single DC level spreads to all sixteen; QP 30: LS = 160, (160 + 1) >> 1
        self.assertEqual(luma_dc_transform([1] + [0] * 15, 30, FLAT4), [[80] * 4 for _ in range(4)])

    def test_luma_dc_second_level_is_horizontal(self):
        # the second level in zig-zag order is c01: columns alternate in sign pairs (1, 1, -1, -1)
        result = luma_dc_transform([0, 1] + [0] * 14, 36, FLAT4)
        self.assertEqual(result[0], [160, 160, -160, -160])

    def test_chroma_dc_422(self):
        # QP'c 30 uses qP,DC 33: m = 3, LS = 224, (4 * 224 + 1) >> 1
        self.assertEqual(chroma_dc_transform([4] + [0] * 7, 30, FLAT4), [[448, 448] for _ in range(4)])
        # the third level is c01, which splits the two columns
        result = chroma_dc_transform([0, 0, 4] + [0] * 5, 30, FLAT4)
        self.assertEqual(result, [[448, -448] for _ in range(4)])

    def test_chroma_qp_table(self):
        self.assertEqual([chroma_qp(index) for index in (-6, 29, 30, 34, 39, 45, 51)], [-6, 29, 29, 32, 35, 38, 39])

    def test_inverse_scan(self):
        block = inverse_scan_4x4(list(range(1, 17)))
        self.assertEqual(block[0], [1, 2, 6, 7])
        self.assertEqual(block[3], [10, 11, 15, 16])
        self.assertEqual(inverse_scan_4x4([5] + [0] * 14, start=1)[0][1], 5)

    def test_range(self):
        self.assertTrue(in_range([[32767, -32768]], 8))
        self.assertFalse(in_range([[32768]], 8))
        self.assertFalse(in_range([[-32769]], 8))
        self.assertTrue(in_range([[131071]], 10))


if __name__ == "__main__":
    unittest.main()
