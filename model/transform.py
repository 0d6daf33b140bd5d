from tables import CHROMA_DC_422_POS, ZIGZAG_4X4, ZIGZAG_8X8, norm_adjust_4x4, norm_adjust_8x8

HADAMARD_4 = ((1, 1, 1, 1), (1, 1, -1, -1), (1, -1, -1, 1), (1, -1, 1, -1))

# Matrices are lists of rows: [i][j] is row i, column j, as c_ij, d_ij and r_ij
# are in H.264 8.5. The _stages functions also return the intermediate values
# that a conforming stream keeps within -2^(7+bitDepth) to 2^(7+bitDepth)-1.


# INVERSE SCANS

def inverse_scan_4x4(levels, start=0):
    """4x4 matrix from levels in zig-zag order; start=1 for 15-level AC lists."""
    matrix = [[0] * 4 for _ in range(4)]
    for index, level in enumerate(levels):
        position = ZIGZAG_4X4[index + start]
        matrix[position // 4][position % 4] = level
    return matrix


def inverse_scan_8x8(levels):
    matrix = [[0] * 8 for _ in range(8)]
    for index, level in enumerate(levels):
        position = ZIGZAG_8X8[index]
        matrix[position // 8][position % 8] = level
    return matrix


def chroma_dc_matrix(levels):
    """4x2 matrix c of the 4:2:2 chroma DC levels (8.5.11.1)."""
    matrix = [[0, 0] for _ in range(4)]
    for index, level in enumerate(levels):
        row, column = CHROMA_DC_422_POS[index]
        matrix[row][column] = level
    return matrix


def weights_from_zigzag(values, size):
    """Raster weight matrix from a scaling list in zig-zag (frame) order."""
    scan = ZIGZAG_4X4 if size == 4 else ZIGZAG_8X8
    matrix = [[0] * size for _ in range(size)]
    for index, value in enumerate(values):
        position = scan[index]
        matrix[position // size][position % size] = value
    return matrix


# LEVEL SCALING

def level_scale_4x4(weights, m, i, j):
    """LevelScale4x4(m, i, j) = weightScale4x4(i, j) * normAdjust4x4(m, i, j)."""
    return weights[i][j] * norm_adjust_4x4(m, i, j)


def dequant_4x4(coefficients, qp, weights, dc_from_transform=False):
    """Scaling of a 4x4 block (8.5.12.1); with dc_from_transform, d00 = c00."""
    result = [[0] * 4 for _ in range(4)]
    for i in range(4):
        for j in range(4):
            c = coefficients[i][j]
            if dc_from_transform and i == 0 and j == 0:
                result[i][j] = c
            elif qp >= 24:
                result[i][j] = (c * level_scale_4x4(weights, qp % 6, i, j)) << (qp // 6 - 4)
            else:
                result[i][j] = (c * level_scale_4x4(weights, qp % 6, i, j) + (1 << (3 - qp // 6))) >> (4 - qp // 6)
    return result


def dequant_8x8(coefficients, qp, weights):
    """Scaling of an 8x8 block (8.5.13.1)."""
    result = [[0] * 8 for _ in range(8)]
    for i in range(8):
        for j in range(8):
            scale = weights[i][j] * norm_adjust_8x8(qp % 6, i, j)
            c = coefficients[i][j]
            if qp >= 36:
                result[i][j] = (c * scale) << (qp // 6 - 6)
            else:
                result[i][j] = (c * scale + (1 << (5 - qp // 6))) >> (6 - qp // 6)
    return result


def _scale_dc(value, qp, scale):
    if qp >= 36:
        return (value * scale) << (qp // 6 - 6)
    return (value * scale + (1 << (5 - qp // 6))) >> (6 - qp // 6)


def luma_dc_stages(levels, qp, weights):
    """Intra16x16 DC: inverse scan, 4x4 Hadamard and scaling (8.5.10).

    Returns (dcY, stages); dcY[i][j] is the DC of the 4x4 block in block row i,
    column j of the MB.
    """
    c = inverse_scan_4x4(levels)
    rows = [[sum(c[i][k] * HADAMARD_4[k][j] for k in range(4)) for j in range(4)] for i in range(4)]
    f = [[sum(HADAMARD_4[i][k] * rows[k][j] for k in range(4)) for j in range(4)] for i in range(4)]
    scale = level_scale_4x4(weights, qp % 6, 0, 0)
    dc = [[_scale_dc(f[i][j], qp, scale) for j in range(4)] for i in range(4)]
    return dc, [f, dc]


def luma_dc_transform(levels, qp, weights):
    """Intra16x16 DC values dcY (4x4, by block row and column) from the 16 DC levels."""
    return luma_dc_stages(levels, qp, weights)[0]


def chroma_dc_stages(levels, qp_chroma, weights):
    """4:2:2 chroma DC: 2x4 transform and scaling with QP'c + 3 (8.5.11).

    Returns (dcC, stages); dcC[i][j] is the DC of chroma4x4BlkIdx 2i + j.
    """
    c = chroma_dc_matrix(levels)
    rows = [[sum(HADAMARD_4[i][k] * c[k][j] for k in range(4)) for j in range(2)] for i in range(4)]
    f = [[rows[i][0] + rows[i][1], rows[i][0] - rows[i][1]] for i in range(4)]
    qp_dc = qp_chroma + 3
    scale = level_scale_4x4(weights, qp_dc % 6, 0, 0)
    dc = [[_scale_dc(f[i][j], qp_dc, scale) for j in range(2)] for i in range(4)]
    return dc, [f, dc]


def chroma_dc_transform(levels, qp_chroma, weights):
    """4:2:2 chroma DC values dcC (4 rows, 2 columns) from the 8 DC levels."""
    return chroma_dc_stages(levels, qp_chroma, weights)[0]


# INVERSE TRANSFORMS

def inverse_transform_4x4_stages(d):
    """4x4 inverse transform (8.5.12.2); returns (r, [e, f, g, h])."""
    e = [[0] * 4 for _ in range(4)]
    f = [[0] * 4 for _ in range(4)]
    for i in range(4):
        e[i][0] = d[i][0] + d[i][2]
        e[i][1] = d[i][0] - d[i][2]
        e[i][2] = (d[i][1] >> 1) - d[i][3]
        e[i][3] = d[i][1] + (d[i][3] >> 1)
        f[i][0] = e[i][0] + e[i][3]
        f[i][1] = e[i][1] + e[i][2]
        f[i][2] = e[i][1] - e[i][2]
        f[i][3] = e[i][0] - e[i][3]
    g = [[0] * 4 for _ in range(4)]
    h = [[0] * 4 for _ in range(4)]
    for j in range(4):
        g[0][j] = f[0][j] + f[2][j]
        g[1][j] = f[0][j] - f[2][j]
        g[2][j] = (f[1][j] >> 1) - f[3][j]
        g[3][j] = f[1][j] + (f[3][j] >> 1)
        h[0][j] = g[0][j] + g[3][j]
        h[1][j] = g[1][j] + g[2][j]
        h[2][j] = g[1][j] - g[2][j]
        h[3][j] = g[0][j] - g[3][j]
    r = [[(h[i][j] + 32) >> 6 for j in range(4)] for i in range(4)]
    return r, [e, f, g, h]


def inverse_transform_4x4(d):
    """Residual r (4x4) from scaled coefficients d (8.5.12.2)."""
    return inverse_transform_4x4_stages(d)[0]


def _butterfly_8(values):
    """One-dimensional 8-point inverse transform; returns the output and its intermediates."""
    d = values
    g = [
        d[0] + d[4],
        -d[3] + d[5] - d[7] - (d[7] >> 1),
        d[0] - d[4],
        d[1] + d[7] - d[3] - (d[3] >> 1),
        (d[2] >> 1) - d[6],
        -d[1] + d[7] + d[5] + (d[5] >> 1),
        d[2] + (d[6] >> 1),
        d[3] + d[5] + d[1] + (d[1] >> 1),
    ]
    h = [
        g[0] + g[6],
        g[1] + (g[7] >> 2),
        g[2] + g[4],
        g[3] + (g[5] >> 2),
        g[2] - g[4],
        (g[3] >> 2) - g[5],
        g[0] - g[6],
        g[7] - (g[1] >> 2),
    ]
    k = [
        h[0] + h[7],
        h[2] + h[5],
        h[4] + h[3],
        h[6] + h[1],
        h[6] - h[1],
        h[4] - h[3],
        h[2] - h[5],
        h[0] - h[7],
    ]
    return k, g + h


def inverse_transform_8x8_stages(d):
    """8x8 inverse transform (8.5.13.2); returns (r, intermediates)."""
    stages = []
    rows = []
    for i in range(8):
        out, inner = _butterfly_8(d[i])
        rows.append(out)
        stages.append(inner + out)
    columns = []
    for j in range(8):
        out, inner = _butterfly_8([rows[i][j] for i in range(8)])
        columns.append(out)
        stages.append(inner + out)
    r = [[(columns[j][i] + 32) >> 6 for j in range(8)] for i in range(8)]
    return r, stages


def inverse_transform_8x8(d):
    """Residual r (8x8) from scaled coefficients d (8.5.13.2)."""
    return inverse_transform_8x8_stages(d)[0]


def in_range(values, depth):
    """True when every value lies in -2^(7+depth) to 2^(7+depth)-1."""
    if isinstance(values, int):
        return -(1 << (7 + depth)) <= values < 1 << (7 + depth)
    return all(in_range(item, depth) for item in values)
