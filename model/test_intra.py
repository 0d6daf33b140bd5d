import unittest

from intra import (
    chroma_dc_value, filter_8x8_references, intra_pred_4x4, intra_pred_8x8, intra_pred_16x16, intra_pred_chroma,
    mode_needs,
)

TOP = [10, 20, 30, 40]
TOP_RIGHT = [50, 60, 70, 80]
LEFT = [1, 2, 3, 4]


class Intra4x4Test(unittest.TestCase):

    def test_dc(self):
        self.assertEqual(intra_pred_4x4(2, LEFT, TOP, TOP_RIGHT, 0, 8), [[14] * 4] * 4)
        self.assertEqual(intra_pred_4x4(2, None, TOP, None, None, 8), [[25] * 4] * 4)
        self.assertEqual(intra_pred_4x4(2, None, None, None, None, 10), [[512] * 4] * 4)

    def test_vertical_and_horizontal(self):
        self.assertEqual(intra_pred_4x4(0, None, TOP, None, None, 8), [TOP] * 4)
        self.assertEqual(intra_pred_4x4(1, LEFT, None, None, None, 8), [[value] * 4 for value in LEFT])

    def test_diagonal_down_left_substitutes_top_right(self):
        prediction = intra_pred_4x4(3, None, TOP, None, None, 8)
        # p[4..7, -1] = 40: the corner sample is (40 + 3 * 40 + 2) >> 2
        self.assertEqual(prediction[3][3], 40)
        self.assertEqual(prediction[0][0], (10 + 40 + 30 + 2) >> 2)
        with_right = intra_pred_4x4(3, None, TOP, TOP_RIGHT, None, 8)
        self.assertEqual(with_right[3][3], (70 + 3 * 80 + 2) >> 2)

    def test_diagonal_down_right(self):
        prediction = intra_pred_4x4(4, LEFT, TOP, None, 5, 8)
        self.assertEqual(prediction[0][0], (10 + 2 * 5 + 1 + 2) >> 2)
        self.assertEqual(prediction[0][1], (5 + 2 * 10 + 20 + 2) >> 2)
        self.assertEqual(prediction[1][0], (5 + 2 * 1 + 2 + 2) >> 2)
        self.assertEqual(prediction[3][0], (2 + 2 * 3 + 4 + 2) >> 2)

    def test_vertical_right_and_horizontal_down_corners(self):
        vertical_right = intra_pred_4x4(5, LEFT, TOP, None, 5, 8)
        self.assertEqual(vertical_right[0][0], (5 + 10 + 1) >> 1)
        self.assertEqual(vertical_right[1][0], (1 + 2 * 5 + 10 + 2) >> 2)
        self.assertEqual(vertical_right[3][0], (3 + 2 * 2 + 1 + 2) >> 2)
        horizontal_down = intra_pred_4x4(6, LEFT, TOP, None, 5, 8)
        self.assertEqual(horizontal_down[0][0], (5 + 1 + 1) >> 1)
        self.assertEqual(horizontal_down[0][3], (30 + 2 * 20 + 10 + 2) >> 2)

    def test_vertical_left_and_horizontal_up(self):
        vertical_left = intra_pred_4x4(7, None, TOP, TOP_RIGHT, None, 8)
        self.assertEqual(vertical_left[0][0], (10 + 20 + 1) >> 1)
        self.assertEqual(vertical_left[3][3], (50 + 2 * 60 + 70 + 2) >> 2)
        horizontal_up = intra_pred_4x4(8, LEFT, None, None, None, 8)
        self.assertEqual(horizontal_up[0][0], (1 + 2 + 1) >> 1)
        self.assertEqual(horizontal_up[2][1], (3 + 3 * 4 + 2) >> 2)
        self.assertEqual(horizontal_up[3], [4] * 4)


class Intra8x8Test(unittest.TestCase):

    def test_reference_filter(self):
        top = [100] * 8
        left = [20 * index for index in range(8)]
        side, above, corner = filter_8x8_references(left, top, None, 60)
        self.assertEqual(above, [(60 + 200 + 100 + 2) >> 2] + [100] * 15)
        self.assertEqual(corner, (100 + 120 + 0 + 2) >> 2)
        self.assertEqual(side[0], (60 + 0 + 20 + 2) >> 2)
        self.assertEqual(side[7], (120 + 3 * 140 + 2) >> 2)
        side, above, corner = filter_8x8_references(None, top, None, 60)
        self.assertEqual((side, corner), (None, (3 * 60 + 100 + 2) >> 2))
        side, above, corner = filter_8x8_references(left, None, None, None)
        self.assertEqual((above, corner, side[0]), (None, None, (0 + 20 + 2) >> 2))

    def test_dc_and_horizontal_up(self):
        flat = intra_pred_8x8(2, [50] * 8, [50] * 8, [50] * 8, 50, 8)
        self.assertEqual(flat, [[50] * 8] * 8)
        left = [8 * index for index in range(8)]
        prediction = intra_pred_8x8(8, left, None, None, None, 8)
        side, _, _ = filter_8x8_references(left, None, None, None)
        self.assertEqual(prediction[7], [side[7]] * 8)
        self.assertEqual(prediction[6][1], (side[6] + 3 * side[7] + 2) >> 2)


class LargeBlockTest(unittest.TestCase):

    def test_16x16_plane_of_a_ramp(self):
        top = [16 * x + 16 for x in range(16)]
        left = [16] * 16
        prediction = intra_pred_16x16(3, left, top, 0, 8)
        self.assertEqual(prediction[0][15], prediction[15][15])
        self.assertGreater(prediction[0][15], prediction[0][0])

    def test_16x16_dc(self):
        self.assertEqual(intra_pred_16x16(2, [10] * 16, None, None, 8)[5][5], 10)
        self.assertEqual(intra_pred_16x16(2, None, None, None, 9)[0][0], 256)

    def test_chroma_dc_blocks(self):
        top = [4, 4, 4, 4, 8, 8, 8, 8]
        left = [100] * 4 + [0] * 12
        self.assertEqual(chroma_dc_value(0, left, top, 8), (16 + 400 + 4) >> 3)
        self.assertEqual(chroma_dc_value(1, left, top, 8), (32 + 2) >> 2)
        self.assertEqual(chroma_dc_value(2, left, top, 8), 0)
        self.assertEqual(chroma_dc_value(3, left, top, 8), (32 + 0 + 4) >> 3)
        self.assertEqual(chroma_dc_value(2, None, top, 8), (16 + 2) >> 2)
        self.assertEqual(chroma_dc_value(7, None, None, 10), 512)

    def test_chroma_plane_flat(self):
        prediction = intra_pred_chroma(3, [77] * 16, [77] * 8, 77, 8)
        self.assertEqual(prediction, [[77] * 8 for _ in range(16)])

    def test_mode_needs(self):
        self.assertEqual(mode_needs("4x4", 4), {"top", "left", "topleft"})
        self.assertEqual(mode_needs("8x8", 7), {"top"})
        self.assertEqual(mode_needs("chroma", 2), {"top"})
        self.assertEqual(mode_needs("16x16", 2), set())


if __name__ == "__main__":
    unittest.main()
