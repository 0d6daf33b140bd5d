from dataclasses import dataclass, field

from tables import chroma_qp

I_NXN = "I_NxN"
I_16X16 = "I_16x16"
I_PCM = "I_PCM"


def _zeros(count):
    return [0] * count


@dataclass
class Macroblock:
    """Syntax of one macroblock, as the encoder takes it and the parser returns it.

    Levels are kept in coding order (the coeffLevel lists of
    residual_block): luma[b] has 16 levels for a 4x4 block or 15 for an
    Intra16x16 AC block (scan positions 1 to 15), luma8x8[b] has 64,
    chroma_ac[c][b] has 15. I_PCM samples are in raster order, chroma 8 wide.
    intra_modes holds Intra4x4PredMode by luma4x4BlkIdx (16 entries) or
    Intra8x8PredMode by luma8x8BlkIdx (4 entries).
    """

    mb_type: str = I_NXN
    transform_8x8: int = 0
    intra_modes: list = field(default_factory=lambda: [2] * 16)
    pred16: int = 2
    chroma_mode: int = 0
    cbp_luma: int = 0
    cbp_chroma: int = 0
    qp_delta: int = 0
    luma_dc: list = field(default_factory=lambda: _zeros(16))
    luma: list = field(default_factory=lambda: [_zeros(16) for _ in range(16)])
    luma8x8: list = field(default_factory=lambda: [_zeros(64) for _ in range(4)])
    chroma_dc: list = field(default_factory=lambda: [_zeros(8), _zeros(8)])
    chroma_ac: list = field(default_factory=lambda: [[_zeros(15) for _ in range(8)] for _ in range(2)])
    pcm_luma: list = field(default_factory=lambda: _zeros(256))
    pcm_chroma: list = field(default_factory=lambda: [_zeros(128), _zeros(128)])

    def has_qp_delta(self):
        """mb_qp_delta is present (7.3.5)."""
        return self.mb_type == I_16X16 or self.cbp_luma > 0 or self.cbp_chroma > 0

    def normalized(self):
        """A copy with every field that the syntax does not carry reset, for comparisons."""
        copy = Macroblock(mb_type=self.mb_type)
        if self.mb_type == I_PCM:
            copy.pcm_luma = list(self.pcm_luma)
            copy.pcm_chroma = [list(plane) for plane in self.pcm_chroma]
            return copy
        copy.chroma_mode = self.chroma_mode
        copy.cbp_luma = self.cbp_luma
        copy.cbp_chroma = self.cbp_chroma
        copy.qp_delta = self.qp_delta if self.has_qp_delta() else 0
        if self.mb_type == I_16X16:
            copy.pred16 = self.pred16
            copy.luma_dc = list(self.luma_dc)
            if self.cbp_luma:
                copy.luma = [list(block[:15]) for block in self.luma]
            else:
                copy.luma = [_zeros(15) for _ in range(16)]
        else:
            copy.transform_8x8 = self.transform_8x8
            copy.intra_modes = list(self.intra_modes)
            for block8 in range(4):
                if not self.cbp_luma >> block8 & 1:
                    continue
                if self.transform_8x8:
                    copy.luma8x8[block8] = list(self.luma8x8[block8])
                else:
                    for block in range(4 * block8, 4 * block8 + 4):
                        copy.luma[block] = list(self.luma[block])
        if self.cbp_chroma:
            copy.chroma_dc = [list(levels) for levels in self.chroma_dc]
        if self.cbp_chroma == 2:
            copy.chroma_ac = [[list(levels) for levels in plane] for plane in self.chroma_ac]
        return copy


def qp_delta_range(bit_depth_luma):
    """Legal mb_qp_delta values (7.4.5)."""
    offset = 6 * (bit_depth_luma - 8)
    return -(26 + offset // 2), 25 + offset // 2


def next_qp(qp_y, qp_delta, depth_luma):
    """QPY after mb_qp_delta (7.4.5)."""
    offset = 6 * (depth_luma - 8)
    return (qp_y + qp_delta + 52 + 2 * offset) % (52 + offset) - offset


def chroma_qp_prime(qp_y, qp_offset, depth_chroma):
    """QP'C for one chroma component from QPY and its offset (8.5.8)."""
    offset = 6 * (depth_chroma - 8)
    return chroma_qp(max(-offset, min(51, qp_y + qp_offset))) + offset
