# ARITHMETIC CODING (H.264 9.3.3.2.1, TABLE 9-44)

RANGE_TAB_LPS = (
    (128, 176, 208, 240), (128, 167, 197, 227), (128, 158, 187, 216), (123, 150, 178, 205),
    (116, 142, 169, 195), (111, 135, 160, 185), (105, 128, 152, 175), (100, 122, 144, 166),
    (95, 116, 137, 158), (90, 110, 130, 150), (85, 104, 123, 142), (81, 99, 117, 135),
    (77, 94, 111, 128), (73, 89, 105, 122), (69, 85, 100, 116), (66, 80, 95, 110),
    (62, 76, 90, 104), (59, 72, 86, 99), (56, 69, 81, 94), (53, 65, 77, 89),
    (51, 62, 73, 85), (48, 59, 69, 80), (46, 56, 66, 76), (43, 53, 63, 72),
    (41, 50, 59, 69), (39, 48, 56, 65), (37, 45, 54, 62), (35, 43, 51, 59),
    (33, 41, 48, 56), (32, 39, 46, 53), (30, 37, 43, 50), (29, 35, 41, 48),
    (27, 33, 39, 45), (26, 31, 37, 43), (24, 30, 35, 41), (23, 28, 33, 39),
    (22, 27, 32, 37), (21, 26, 30, 35), (20, 24, 29, 33), (19, 23, 27, 31),
    (18, 22, 26, 30), (17, 21, 25, 28), (16, 20, 23, 27), (15, 19, 22, 25),
    (14, 18, 21, 24), (14, 17, 20, 23), (13, 16, 19, 22), (12, 15, 18, 21),
    (12, 14, 17, 20), (11, 14, 16, 19), (11, 13, 15, 18), (10, 12, 15, 17),
    (10, 12, 14, 16), (9, 11, 13, 15), (9, 11, 12, 14), (8, 10, 12, 14),
    (8, 9, 11, 13), (7, 9, 11, 12), (7, 9, 10, 12), (7, 8, 10, 11),
    (6, 8, 9, 11), (6, 7, 9, 10), (6, 7, 8, 9), (2, 2, 2, 2),
)

# state transition (9.3.3.2.1.1, Table 9-45)
TRANS_IDX_LPS = (
    0, 0, 1, 2, 2, 4, 4, 5, 6, 7, 8, 9, 9, 11, 11, 12,
    13, 13, 15, 15, 16, 16, 18, 18, 19, 19, 21, 21, 22, 22, 23, 24,
    24, 25, 26, 26, 27, 27, 28, 29, 29, 30, 30, 30, 31, 32, 32, 33,
    33, 33, 34, 34, 35, 35, 35, 36, 36, 36, 37, 37, 37, 38, 38, 63,
)

TRANS_IDX_MPS = tuple(min(state + 1, 62) for state in range(63)) + (63,)

# CONTEXT INDEX OFFSETS (Table 9-34, I slices, frame coding)

CTX_MB_TYPE = 3
CTX_QP_DELTA = 60
CTX_CHROMA_PRED = 64
CTX_PREV_INTRA = 68
CTX_REM_INTRA = 69
CTX_CBP_LUMA = 73
CTX_CBP_CHROMA = 77
CTX_CBF = 85
CTX_SIG = 105
CTX_LAST = 166
CTX_LEVEL = 227
CTX_TERMINATE = 276
CTX_TRANSFORM_8X8 = 399
CTX_SIG_8X8 = 402
CTX_LAST_8X8 = 417
CTX_LEVEL_8X8 = 426

CONTEXT_COUNT = 1024

# ctxBlockCatOffset for categories 0 to 4 (Table 9-40)
CBF_CAT_OFFSET = (0, 4, 8, 12, 16)
SIG_CAT_OFFSET = (0, 15, 29, 44, 47)
LEVEL_CAT_OFFSET = (0, 10, 20, 30, 39)

# residual block categories (Table 9-42)
CAT_LUMA_DC = 0
CAT_LUMA_AC = 1
CAT_LUMA_4X4 = 2
CAT_CHROMA_DC = 3
CAT_CHROMA_AC = 4
CAT_LUMA_8X8 = 5

# significance and last ctxIdxInc for frame 8x8 blocks (Table 9-43)
SIG_CTX_INC_8X8 = (
    0, 1, 2, 3, 4, 5, 5, 4, 4, 3, 3, 4, 4, 4, 5, 5,
    4, 4, 4, 4, 3, 3, 6, 7, 7, 7, 8, 9, 10, 9, 8, 7,
    7, 6, 11, 12, 13, 11, 6, 7, 8, 9, 14, 10, 9, 8, 6, 11,
    12, 13, 11, 6, 9, 14, 10, 9, 11, 12, 13, 11, 14, 10, 12,
)

LAST_CTX_INC_8X8 = (
    0, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1,
    2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2,
    3, 3, 3, 3, 3, 3, 3, 3, 4, 4, 4, 4, 4, 4, 4, 4,
    5, 5, 5, 5, 6, 6, 6, 6, 7, 7, 7, 7, 8, 8, 8,
)

# SCANS (8.5.6, Tables 8-13 and 8-14, frame), scan position -> raster index

ZIGZAG_4X4 = (0, 1, 4, 8, 5, 2, 3, 6, 9, 12, 13, 10, 7, 11, 14, 15)

ZIGZAG_8X8 = (
    0, 1, 8, 16, 9, 2, 3, 10, 17, 24, 32, 25, 18, 11, 4, 5,
    12, 19, 26, 33, 40, 48, 41, 34, 27, 20, 13, 6, 7, 14, 21, 28,
    35, 42, 49, 56, 57, 50, 43, 36, 29, 22, 15, 23, 30, 37, 44, 51,
    58, 59, 52, 45, 38, 31, 39, 46, 53, 60, 61, 54, 47, 55, 62, 63,
)

# 4:2:2 chroma DC list index -> (row, column) of the 4x2 matrix c (8.5.11.1)
CHROMA_DC_422_POS = ((0, 0), (1, 0), (0, 1), (2, 0), (3, 0), (1, 1), (2, 1), (3, 1))

# DEQUANTIZATION (8.5.9)

NORM_ADJUST_4X4 = (
    (10, 16, 13), (11, 18, 14), (13, 20, 16),
    (14, 23, 18), (16, 25, 20), (18, 29, 23),
)

NORM_ADJUST_8X8 = (
    (20, 18, 32, 19, 25, 24), (22, 19, 35, 21, 28, 26),
    (26, 23, 42, 24, 33, 31), (28, 25, 45, 26, 35, 33),
    (32, 28, 51, 30, 40, 38), (36, 32, 58, 34, 46, 43),
)


def norm_adjust_4x4(m, i, j):
    """normAdjust4x4(m, i, j) of equation 8-315 for row i and column j."""
    if i % 2 == 0 and j % 2 == 0:
        return NORM_ADJUST_4X4[m][0]
    if i % 2 == 1 and j % 2 == 1:
        return NORM_ADJUST_4X4[m][1]
    return NORM_ADJUST_4X4[m][2]


def norm_adjust_8x8(m, i, j):
    """normAdjust8x8(m, i, j) of equation 8-318 for row i and column j."""
    if i % 4 == 0 and j % 4 == 0:
        return NORM_ADJUST_8X8[m][0]
    if i % 2 == 1 and j % 2 == 1:
        return NORM_ADJUST_8X8[m][1]
    if i % 4 == 2 and j % 4 == 2:
        return NORM_ADJUST_8X8[m][2]
    if (i % 4 == 0 and j % 2 == 1) or (i % 2 == 1 and j % 4 == 0):
        return NORM_ADJUST_8X8[m][3]
    if (i % 4 == 0 and j % 4 == 2) or (i % 4 == 2 and j % 4 == 0):
        return NORM_ADJUST_8X8[m][4]
    return NORM_ADJUST_8X8[m][5]


# QPc as a function of qPI for qPI 30 to 51 (Table 8-15); below 30 QPc = qPI
QPC_FROM_30 = (29, 30, 31, 32, 32, 33, 34, 34, 35, 35, 36, 36, 37, 37, 37, 38, 38, 38, 39, 39, 39, 39)


def chroma_qp(qp_index):
    """QPc for qPI (Table 8-15); qPI may be negative at high bit depth."""
    if qp_index < 30:
        return qp_index
    return QPC_FROM_30[qp_index - 30]


FLAT_WEIGHTS_4X4 = (16,) * 16
FLAT_WEIGHTS_8X8 = (16,) * 64

# BLOCK GEOMETRY (6.4.3, 6.4.5, 6.4.7)


def luma4x4_position(block):
    """Upper-left luma sample (x, y) of luma4x4BlkIdx inside its MB."""
    return (8 * (block // 4 % 2) + 4 * (block % 2), 8 * (block // 8) + 4 * (block // 2 % 2))


def luma4x4_index(x, y):
    """luma4x4BlkIdx of the 4x4 block that holds MB sample (x, y)."""
    return 8 * (y // 8) + 4 * (x // 8) + 2 * (y % 8 // 4) + (x % 8 // 4)


def chroma4x4_position(block):
    """Upper-left sample (x, y) of chroma4x4BlkIdx in the 8x16 chroma array."""
    return (4 * (block % 2), 4 * (block // 2))


def chroma4x4_index(x, y):
    """chroma4x4BlkIdx of the 4x4 block that holds chroma sample (x, y)."""
    return 2 * (y // 4) + x // 4
