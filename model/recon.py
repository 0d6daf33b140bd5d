from dataclasses import dataclass, field

from intra import clip1, intra_pred_4x4, intra_pred_8x8, intra_pred_16x16, intra_pred_chroma
from syntax import I_NXN, I_PCM, Macroblock
from tables import FLAT_WEIGHTS_4X4, FLAT_WEIGHTS_8X8, chroma4x4_position, luma4x4_index, luma4x4_position
from transform import (
    chroma_dc_stages, dequant_4x4, dequant_8x8, in_range, inverse_scan_4x4, inverse_scan_8x8,
    inverse_transform_4x4_stages, inverse_transform_8x8_stages, luma_dc_stages, weights_from_zigzag,
)

CONCEALED = "concealed"


@dataclass
class ScalingLists:
    """Intra scaling lists in zig-zag order, as the scaling list packet carries them."""

    luma4x4: tuple = FLAT_WEIGHTS_4X4
    cb4x4: tuple = FLAT_WEIGHTS_4X4
    cr4x4: tuple = FLAT_WEIGHTS_4X4
    luma8x8: tuple = FLAT_WEIGHTS_8X8

    def matrices(self):
        return (weights_from_zigzag(self.luma4x4, 4), weights_from_zigzag(self.cb4x4, 4),
                weights_from_zigzag(self.cr4x4, 4), weights_from_zigzag(self.luma8x8, 8))


@dataclass
class MacroblockRecord:
    """What reconstruction gets for one MB (the fields of mb_info_t that matter).

    levels is the Macroblock syntax with levels already saturated as the
    coefficient buffer holds them; modes as in ParsedMacroblock.
    """

    address: int
    kind: str
    transform_8x8: int = 0
    modes: list = field(default_factory=lambda: [2] * 16)
    pred16: int = 2
    chroma_mode: int = 0
    qp_y_prime: int = 0
    qp_cb_prime: int = 0
    qp_cr_prime: int = 0
    avail_left: bool = False
    avail_top: bool = False
    avail_topleft: bool = False
    avail_topright: bool = False
    levels: Macroblock = None


class Picture:
    """Sample arrays of one picture: luma, Cb and Cr, rows of samples."""

    def __init__(self, width_mbs, height_mbs, depth_luma, depth_chroma):
        self.width = width_mbs
        self.height = height_mbs
        self.depth_luma = depth_luma
        self.depth_chroma = depth_chroma
        self.luma = [[0] * (16 * width_mbs) for _ in range(16 * height_mbs)]
        self.chroma = [[[0] * (8 * width_mbs) for _ in range(16 * height_mbs)] for _ in range(2)]

    def availability(self, address):
        """Neighbour MBs inside the picture (left, top, top-left, top-right), as used for concealment."""
        column = address % self.width
        row = address // self.width
        return (column > 0, row > 0, column > 0 and row > 0, row > 0 and column < self.width - 1)


def concealed_record(picture, address):
    left, top, topleft, topright = picture.availability(address)
    return MacroblockRecord(address=address, kind=CONCEALED, pred16=2, chroma_mode=0, avail_left=left,
                            avail_top=top, avail_topleft=topleft, avail_topright=topright)


class ResidualComputation:
    """Scaled and inverse-transformed residual of one MB, checking every intermediate's range."""

    def __init__(self, record, scaling, depth_luma, depth_chroma):
        self.record = record
        self.weights = scaling.matrices()
        self.depth_luma = depth_luma
        self.depth_chroma = depth_chroma
        self.conforming = True
        self.luma = [[0] * 16 for _ in range(16)]
        self.chroma = [[[0] * 8 for _ in range(16)] for _ in range(2)]

    def _check(self, values, depth):
        if not in_range(values, depth):
            self.conforming = False

    def _block_4x4(self, coefficients, qp, weights, depth, dc_from_transform=False):
        scaled = dequant_4x4(coefficients, qp, weights, dc_from_transform)
        residual, stages = inverse_transform_4x4_stages(scaled)
        self._check(scaled, depth)
        self._check(stages, depth)
        return residual

    @staticmethod
    def _place(target, x, y, block):
        for row, values in enumerate(block):
            target[y + row][x:x + len(values)] = values

    def _luma(self):
        record = self.record
        levels = record.levels
        depth = self.depth_luma
        qp = record.qp_y_prime
        luma4x4, _, _, luma8x8 = self.weights
        if record.kind == I_NXN and record.transform_8x8:
            for block8 in range(4):
                scaled = dequant_8x8(inverse_scan_8x8(levels.luma8x8[block8]), qp, luma8x8)
                residual, stages = inverse_transform_8x8_stages(scaled)
                self._check(scaled, depth)
                self._check(stages, depth)
                self._place(self.luma, 8 * (block8 % 2), 8 * (block8 // 2), residual)
        elif record.kind == I_NXN:
            for block in range(16):
                residual = self._block_4x4(inverse_scan_4x4(levels.luma[block]), qp, luma4x4, depth)
                self._place(self.luma, *luma4x4_position(block), residual)
        else:
            dc, stages = luma_dc_stages(levels.luma_dc, qp, luma4x4)
            self._check(stages, depth)
            for block in range(16):
                x, y = luma4x4_position(block)
                coefficients = inverse_scan_4x4(levels.luma[block][:15], start=1)
                coefficients[0][0] = dc[y // 4][x // 4]
                residual = self._block_4x4(coefficients, qp, luma4x4, depth, dc_from_transform=True)
                self._place(self.luma, x, y, residual)

    def _chroma(self):
        record = self.record
        for component in range(2):
            qp = record.qp_cb_prime if component == 0 else record.qp_cr_prime
            weights = self.weights[1 + component]
            dc, stages = chroma_dc_stages(record.levels.chroma_dc[component], qp, weights)
            self._check(stages, self.depth_chroma)
            for block in range(8):
                x, y = chroma4x4_position(block)
                coefficients = inverse_scan_4x4(record.levels.chroma_ac[component][block], start=1)
                coefficients[0][0] = dc[block // 2][block % 2]
                residual = self._block_4x4(coefficients, qp, weights, self.depth_chroma, dc_from_transform=True)
                self._place(self.chroma[component], x, y, residual)

    def _pcm(self):
        levels = self.record.levels
        for index, sample in enumerate(levels.pcm_luma):
            self.luma[index // 16][index % 16] = sample
        for component in range(2):
            for index, sample in enumerate(levels.pcm_chroma[component]):
                self.chroma[component][index // 8][index % 8] = sample

    def run(self):
        if self.record.kind == I_PCM:
            self._pcm()
        elif self.record.kind != CONCEALED:
            self._luma()
            self._chroma()
        return self


def macroblock_residuals(record, scaling, depth_luma, depth_chroma):
    """Residual of one MB as reconstruction adds it: (luma 16x16 rows, [Cb, Cr] 8x16 rows, conforming).

    I_PCM samples come back as the residual (the predictor then predicts 0),
    and a concealed MB has none. conforming is False when an intermediate
    value left the range of H.264 8.5.
    """
    result = ResidualComputation(record, scaling, depth_luma, depth_chroma).run()
    return result.luma, result.chroma, result.conforming


def residual_words(record, scaling, depth_luma, depth_chroma):
    """The 128 residual words of one MB in output order, four signed 16-bit residuals each."""
    luma, chroma, _ = macroblock_residuals(record, scaling, depth_luma, depth_chroma)
    words = []
    for block in range(16):
        x, y = luma4x4_position(block)
        for row in range(4):
            words.append(pack_samples([value & 0xFFFF for value in luma[y + row][x:x + 4]]))
    for component in range(2):
        for block in range(8):
            x, y = chroma4x4_position(block)
            for row in range(4):
                words.append(pack_samples([value & 0xFFFF for value in chroma[component][y + row][x:x + 4]]))
    return words


class MacroblockReconstruction:
    """Predicts one MB block by block from a Picture, adds its residual, clips and stores it."""

    def __init__(self, picture, record, scaling):
        self.picture = picture
        self.record = record
        self.scaling = scaling
        self.origin_x = 16 * (record.address % picture.width)
        self.origin_y = 16 * (record.address // picture.width)

    # NEIGHBOUR SAMPLES

    def _luma_refs(self, x, y, size, top_right_available):
        record = self.record
        plane = self.picture.luma
        column = self.origin_x + x
        row = self.origin_y + y
        left_ok = x > 0 or record.avail_left
        top_ok = y > 0 or record.avail_top
        if x > 0 and y > 0:
            corner_ok = True
        elif x > 0:
            corner_ok = record.avail_top
        elif y > 0:
            corner_ok = record.avail_left
        else:
            corner_ok = record.avail_topleft
        left = [plane[row + k][column - 1] for k in range(size)] if left_ok else None
        top = [plane[row - 1][column + k] for k in range(size)] if top_ok else None
        top_right = [plane[row - 1][column + size + k] for k in range(size)] if top_right_available else None
        corner = plane[row - 1][column - 1] if corner_ok else None
        return left, top, top_right, corner

    def _top_right_4x4(self, block):
        x, y = luma4x4_position(block)
        if y == 0:
            return self.record.avail_top if x + 4 < 16 else self.record.avail_topright
        if x + 4 >= 16:
            return False
        return luma4x4_index(x + 4, y - 1) < block

    def _top_right_8x8(self, block8):
        if block8 == 0:
            return self.record.avail_top
        if block8 == 1:
            return self.record.avail_topright
        return block8 == 2

    # PREDICTION AND ADD

    def _store_luma(self, x, y, prediction, residual):
        depth = self.picture.depth_luma
        for row in range(len(prediction)):
            for column in range(len(prediction[0])):
                value = prediction[row][column] + residual[y + row][x + column]
                self.picture.luma[self.origin_y + y + row][self.origin_x + x + column] = clip1(value, depth)

    def _luma(self, residual):
        record = self.record
        depth = self.picture.depth_luma
        if record.kind == I_NXN and record.transform_8x8:
            for block8 in range(4):
                x, y = 8 * (block8 % 2), 8 * (block8 // 2)
                refs = self._luma_refs(x, y, 8, self._top_right_8x8(block8))
                self._store_luma(x, y, intra_pred_8x8(record.modes[4 * block8], *refs, depth), residual)
        elif record.kind == I_NXN:
            for block in range(16):
                x, y = luma4x4_position(block)
                refs = self._luma_refs(x, y, 4, self._top_right_4x4(block))
                self._store_luma(x, y, intra_pred_4x4(record.modes[block], *refs, depth), residual)
        elif record.kind == I_PCM:
            self._store_luma(0, 0, [[0] * 16 for _ in range(16)], residual)
        else:
            left, top, _, corner = self._luma_refs(0, 0, 16, False)
            self._store_luma(0, 0, intra_pred_16x16(record.pred16, left, top, corner, depth), residual)

    def _chroma(self, residual):
        record = self.record
        depth = self.picture.depth_chroma
        column = self.origin_x // 2
        row = self.origin_y
        for component in range(2):
            plane = self.picture.chroma[component]
            if record.kind == I_PCM:
                prediction = [[0] * 8 for _ in range(16)]
            else:
                left = [plane[row + k][column - 1] for k in range(16)] if record.avail_left else None
                top = [plane[row - 1][column + k] for k in range(8)] if record.avail_top else None
                corner = plane[row - 1][column - 1] if record.avail_topleft else None
                prediction = intra_pred_chroma(record.chroma_mode, left, top, corner, depth)
            for dy in range(16):
                for dx in range(8):
                    value = prediction[dy][dx] + residual[component][dy][dx]
                    plane[row + dy][column + dx] = clip1(value, depth)

    def run(self):
        luma, chroma, conforming = macroblock_residuals(self.record, self.scaling, self.picture.depth_luma,
                                                        self.picture.depth_chroma)
        self._luma(luma)
        self._chroma(chroma)
        return conforming


def reconstruct(picture, record, scaling):
    """Reconstruct one MB into picture; returns True when every intermediate stayed in range."""
    return MacroblockReconstruction(picture, record, scaling).run()


def pack_samples(samples):
    word = 0
    for index, sample in enumerate(samples):
        word |= sample << (16 * index)
    return word


def macroblock_words(picture, address):
    """The 128 sample words of one MB: 16 luma blocks, then 8 Cb and 8 Cr blocks, rows of four."""
    origin_x = 16 * (address % picture.width)
    origin_y = 16 * (address // picture.width)
    words = []
    for block in range(16):
        x, y = luma4x4_position(block)
        for row in range(4):
            words.append(pack_samples(picture.luma[origin_y + y + row][origin_x + x:origin_x + x + 4]))
    for component in range(2):
        for block in range(8):
            x, y = chroma4x4_position(block)
            for row in range(4):
                line = picture.chroma[component][origin_y + y + row]
                words.append(pack_samples(line[origin_x // 2 + x:origin_x // 2 + x + 4]))
    return words

