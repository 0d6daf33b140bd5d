from parse import saturate_levels
from syntax import I_16X16, I_NXN, I_PCM
from tables import CHROMA_DC_422_POS, ZIGZAG_4X4, ZIGZAG_8X8, luma4x4_index

KINDS = {I_NXN: 0, I_16X16: 1, I_PCM: 2}


def _lanes(values):
    word = 0
    for lane, value in enumerate(values):
        word |= (value & 0xFFFF) << (16 * lane)
    return word


def buffer_words(parsed):
    """Coefficient buffer image of one parsed MB: 128 words of four 16-bit levels.

    Word luma4x4BlkIdx * 4 + row holds luma, 64 + chroma4x4BlkIdx * 4 + row Cb
    and 96 + ... Cr; a level sits at its coefficient's row and column after
    the inverse scan, an 8x8 coefficient in the 4x4 block that covers it.
    Position 0 of Intra16x16 AC and chroma AC blocks is 0. Uncoded blocks are
    all zero. I_PCM samples fill the words in output order.
    """
    levels, _ = saturate_levels(parsed.syntax)
    grid = [[[0] * 4 for _ in range(4)] for _ in range(32)]
    mb = parsed.syntax

    if mb.mb_type == I_PCM:
        for index, sample in enumerate(mb.pcm_luma):
            x, y = index % 16, index // 16
            grid[luma4x4_index(x, y)][y % 4][x % 4] = sample
        for component in range(2):
            for index, sample in enumerate(mb.pcm_chroma[component]):
                x, y = index % 8, index // 8
                grid[16 + 8 * component + 2 * (y // 4) + x // 4][y % 4][x % 4] = sample
    elif mb.mb_type == I_NXN and mb.transform_8x8:
        for block8 in range(4):
            for index, level in enumerate(levels.luma8x8[block8]):
                row, column = divmod(ZIGZAG_8X8[index], 8)
                grid[4 * block8 + 2 * (row // 4) + column // 4][row % 4][column % 4] = level
    else:
        start = 0 if mb.mb_type == I_NXN else 1
        for block in range(16):
            for index, level in enumerate(levels.luma[block][:16 - start]):
                row, column = divmod(ZIGZAG_4X4[index + start], 4)
                grid[block][row][column] = level

    if mb.mb_type != I_PCM:
        for component in range(2):
            for block in range(8):
                for index, level in enumerate(levels.chroma_ac[component][block]):
                    row, column = divmod(ZIGZAG_4X4[index + 1], 4)
                    grid[16 + 8 * component + block][row][column] = level

    return [_lanes(grid[block][row]) for block in range(32) for row in range(4)]


def mb_info(parsed, width_mbs, height_mbs):
    """The mb_info_t fields of one parsed MB as a dict (names of galah_pkg)."""
    mb = parsed.syntax
    levels, _ = saturate_levels(mb)
    dc_luma = [0] * 16
    if mb.mb_type == I_16X16:
        for index, level in enumerate(levels.luma_dc):
            dc_luma[ZIGZAG_4X4[index]] = level
    dc_chroma = [[0] * 8, [0] * 8]
    for component in range(2):
        for index, level in enumerate(levels.chroma_dc[component]):
            row, column = CHROMA_DC_422_POS[index]
            dc_chroma[component][2 * row + column] = level
    return {
        "mb_x": parsed.address % width_mbs,
        "mb_y": parsed.address // width_mbs,
        "pic_last": int(parsed.address == width_mbs * height_mbs - 1),
        "kind": KINDS[mb.mb_type],
        "t8x8": mb.transform_8x8,
        "pred16": mb.pred16 if mb.mb_type == I_16X16 else 0,
        "pred_chroma": mb.chroma_mode,
        "pred4": list(parsed.modes),
        "avail_left": int(parsed.avail_left),
        "avail_top": int(parsed.avail_top),
        "avail_topleft": int(parsed.avail_topleft),
        "avail_topright": int(parsed.avail_topright),
        "qp_y": parsed.qp_y_prime,
        "qp_cb": parsed.qp_cb_prime,
        "qp_cr": parsed.qp_cr_prime,
        "cbf_luma": sum(flag << block for block, flag in enumerate(parsed.luma_cbf)),
        "cbf_luma_dc": parsed.luma_dc_cbf,
        "cbf_cb": sum(flag << block for block, flag in enumerate(parsed.chroma_cbf[0])),
        "cbf_cr": sum(flag << block for block, flag in enumerate(parsed.chroma_cbf[1])),
        "cbf_cb_dc": parsed.chroma_dc_cbf[0],
        "cbf_cr_dc": parsed.chroma_dc_cbf[1],
        "dc_luma": dc_luma,
        "dc_cb": dc_chroma[0],
        "dc_cr": dc_chroma[1],
    }
