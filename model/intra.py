# MODE REQUIREMENTS

_NEEDS_NXN = (
    {"top"}, {"left"}, set(), {"top"}, {"top", "left", "topleft"},
    {"top", "left", "topleft"}, {"top", "left", "topleft"}, {"top"}, {"left"},
)
_NEEDS_16X16 = ({"top"}, {"left"}, set(), {"top", "left", "topleft"})
_NEEDS_CHROMA = (set(), {"left"}, {"top"}, {"top", "left", "topleft"})


def mode_needs(kind, mode):
    """Neighbours ('left', 'top', 'topleft') that a mode of kind '4x4', '8x8', '16x16' or 'chroma' reads."""
    if kind in ("4x4", "8x8"):
        return _NEEDS_NXN[mode]
    if kind == "16x16":
        return _NEEDS_16X16[mode]
    return _NEEDS_CHROMA[mode]


def clip1(value, depth):
    return max(0, min((1 << depth) - 1, value))


# 4X4 LUMA

def intra_pred_4x4(mode, left, top, top_right, top_left, depth):
    """Intra_4x4 prediction (H.264 8.3.1.2) as a list of rows.

    left: p[-1, 0..3]; top: p[0..3, -1]; top_right: p[4..7, -1]; top_left:
    p[-1, -1]. When top_right is None and top is given, p[3, -1] is
    substituted as the Recommendation asks.
    """
    if top is not None:
        if top_right is None:
            top_right = [top[3]] * 4
        above = list(top) + list(top_right)
    else:
        above = None

    def p_top(x):
        return top_left if x < 0 else above[x]

    def p_left(y):
        return top_left if y < 0 else left[y]

    prediction = [[0] * 4 for _ in range(4)]
    for y in range(4):
        for x in range(4):
            if mode == 0:
                value = above[x]
            elif mode == 1:
                value = left[y]
            elif mode == 2:
                if top is not None and left is not None:
                    value = (sum(top) + sum(left) + 4) >> 3
                elif left is not None:
                    value = (sum(left) + 2) >> 2
                elif top is not None:
                    value = (sum(top) + 2) >> 2
                else:
                    value = 1 << (depth - 1)
            elif mode == 3:
                if x == 3 and y == 3:
                    value = (above[6] + 3 * above[7] + 2) >> 2
                else:
                    value = (above[x + y] + 2 * above[x + y + 1] + above[x + y + 2] + 2) >> 2
            elif mode == 4:
                if x > y:
                    value = (p_top(x - y - 2) + 2 * p_top(x - y - 1) + p_top(x - y) + 2) >> 2
                elif x < y:
                    value = (p_left(y - x - 2) + 2 * p_left(y - x - 1) + p_left(y - x) + 2) >> 2
                else:
                    value = (p_top(0) + 2 * top_left + p_left(0) + 2) >> 2
            elif mode == 5:
                zone = 2 * x - y
                if zone >= 0 and zone % 2 == 0:
                    value = (p_top(x - (y >> 1) - 1) + p_top(x - (y >> 1)) + 1) >> 1
                elif zone >= 0:
                    value = (p_top(x - (y >> 1) - 2) + 2 * p_top(x - (y >> 1) - 1) + p_top(x - (y >> 1)) + 2) >> 2
                elif zone == -1:
                    value = (p_left(0) + 2 * top_left + p_top(0) + 2) >> 2
                else:
                    value = (p_left(y - 1) + 2 * p_left(y - 2) + p_left(y - 3) + 2) >> 2
            elif mode == 6:
                zone = 2 * y - x
                if zone >= 0 and zone % 2 == 0:
                    value = (p_left(y - (x >> 1) - 1) + p_left(y - (x >> 1)) + 1) >> 1
                elif zone >= 0:
                    value = (p_left(y - (x >> 1) - 2) + 2 * p_left(y - (x >> 1) - 1) + p_left(y - (x >> 1)) + 2) >> 2
                elif zone == -1:
                    value = (p_left(0) + 2 * top_left + p_top(0) + 2) >> 2
                else:
                    value = (p_top(x - 1) + 2 * p_top(x - 2) + p_top(x - 3) + 2) >> 2
            elif mode == 7:
                if y % 2 == 0:
                    value = (above[x + (y >> 1)] + above[x + (y >> 1) + 1] + 1) >> 1
                else:
                    value = (above[x + (y >> 1)] + 2 * above[x + (y >> 1) + 1] + above[x + (y >> 1) + 2] + 2) >> 2
            else:
                zone = x + 2 * y
                if zone < 5 and zone % 2 == 0:
                    value = (left[y + (x >> 1)] + left[y + (x >> 1) + 1] + 1) >> 1
                elif zone < 5:
                    value = (left[y + (x >> 1)] + 2 * left[y + (x >> 1) + 1] + left[y + (x >> 1) + 2] + 2) >> 2
                elif zone == 5:
                    value = (left[2] + 3 * left[3] + 2) >> 2
                else:
                    value = left[3]
            prediction[y][x] = value
    return prediction


# 8X8 LUMA

def filter_8x8_references(left, top, top_right, top_left):
    """Reference sample filtering for Intra_8x8 (8.3.2.2.1).

    Takes p[-1, 0..7], p[0..7, -1], p[8..15, -1] and p[-1, -1] (None where
    not available; top_right is substituted from p[7, -1] first) and returns
    the filtered (left, above, top_left) with above holding 16 samples.
    """
    above = None
    if top is not None:
        if top_right is None:
            top_right = [top[7]] * 8
        raw = list(top) + list(top_right)
        above = [0] * 16
        if top_left is not None:
            above[0] = (top_left + 2 * raw[0] + raw[1] + 2) >> 2
        else:
            above[0] = (3 * raw[0] + raw[1] + 2) >> 2
        for x in range(1, 15):
            above[x] = (raw[x - 1] + 2 * raw[x] + raw[x + 1] + 2) >> 2
        above[15] = (raw[14] + 3 * raw[15] + 2) >> 2

    corner = None
    if top_left is not None:
        if top is None or left is None:
            if top is not None:
                corner = (3 * top_left + top[0] + 2) >> 2
            elif left is not None:
                corner = (3 * top_left + left[0] + 2) >> 2
            else:
                corner = top_left
        else:
            corner = (top[0] + 2 * top_left + left[0] + 2) >> 2

    side = None
    if left is not None:
        side = [0] * 8
        if top_left is not None:
            side[0] = (top_left + 2 * left[0] + left[1] + 2) >> 2
        else:
            side[0] = (3 * left[0] + left[1] + 2) >> 2
        for y in range(1, 7):
            side[y] = (left[y - 1] + 2 * left[y] + left[y + 1] + 2) >> 2
        side[7] = (left[6] + 3 * left[7] + 2) >> 2
    return side, above, corner


def intra_pred_8x8(mode, left, top, top_right, top_left, depth):
    """Intra_8x8 prediction (8.3.2.2) from unfiltered neighbours; filtering is applied here."""
    side, above, corner = filter_8x8_references(left, top, top_right, top_left)

    def p_top(x):
        return corner if x < 0 else above[x]

    def p_left(y):
        return corner if y < 0 else side[y]

    prediction = [[0] * 8 for _ in range(8)]
    for y in range(8):
        for x in range(8):
            if mode == 0:
                value = above[x]
            elif mode == 1:
                value = side[y]
            elif mode == 2:
                if above is not None and side is not None:
                    value = (sum(above[:8]) + sum(side) + 8) >> 4
                elif side is not None:
                    value = (sum(side) + 4) >> 3
                elif above is not None:
                    value = (sum(above[:8]) + 4) >> 3
                else:
                    value = 1 << (depth - 1)
            elif mode == 3:
                if x == 7 and y == 7:
                    value = (above[14] + 3 * above[15] + 2) >> 2
                else:
                    value = (above[x + y] + 2 * above[x + y + 1] + above[x + y + 2] + 2) >> 2
            elif mode == 4:
                if x > y:
                    value = (p_top(x - y - 2) + 2 * p_top(x - y - 1) + p_top(x - y) + 2) >> 2
                elif x < y:
                    value = (p_left(y - x - 2) + 2 * p_left(y - x - 1) + p_left(y - x) + 2) >> 2
                else:
                    value = (p_top(0) + 2 * corner + p_left(0) + 2) >> 2
            elif mode == 5:
                zone = 2 * x - y
                if zone >= 0 and zone % 2 == 0:
                    value = (p_top(x - (y >> 1) - 1) + p_top(x - (y >> 1)) + 1) >> 1
                elif zone >= 0:
                    value = (p_top(x - (y >> 1) - 2) + 2 * p_top(x - (y >> 1) - 1) + p_top(x - (y >> 1)) + 2) >> 2
                elif zone == -1:
                    value = (p_left(0) + 2 * corner + p_top(0) + 2) >> 2
                else:
                    value = (p_left(y - 2 * x - 1) + 2 * p_left(y - 2 * x - 2) + p_left(y - 2 * x - 3) + 2) >> 2
            elif mode == 6:
                zone = 2 * y - x
                if zone >= 0 and zone % 2 == 0:
                    value = (p_left(y - (x >> 1) - 1) + p_left(y - (x >> 1)) + 1) >> 1
                elif zone >= 0:
                    value = (p_left(y - (x >> 1) - 2) + 2 * p_left(y - (x >> 1) - 1) + p_left(y - (x >> 1)) + 2) >> 2
                elif zone == -1:
                    value = (p_left(0) + 2 * corner + p_top(0) + 2) >> 2
                else:
                    value = (p_top(x - 2 * y - 1) + 2 * p_top(x - 2 * y - 2) + p_top(x - 2 * y - 3) + 2) >> 2
            elif mode == 7:
                if y % 2 == 0:
                    value = (above[x + (y >> 1)] + above[x + (y >> 1) + 1] + 1) >> 1
                else:
                    value = (above[x + (y >> 1)] + 2 * above[x + (y >> 1) + 1] + above[x + (y >> 1) + 2] + 2) >> 2
            else:
                zone = x + 2 * y
                if zone < 13 and zone % 2 == 0:
                    value = (side[y + (x >> 1)] + side[y + (x >> 1) + 1] + 1) >> 1
                elif zone < 13:
                    value = (side[y + (x >> 1)] + 2 * side[y + (x >> 1) + 1] + side[y + (x >> 1) + 2] + 2) >> 2
                elif zone == 13:
                    value = (side[6] + 3 * side[7] + 2) >> 2
                else:
                    value = side[7]
            prediction[y][x] = value
    return prediction


# 16X16 LUMA

def intra_pred_16x16(mode, left, top, top_left, depth):
    """Intra_16x16 prediction (8.3.3): left p[-1, 0..15], top p[0..15, -1]."""
    if mode == 0:
        return [list(top) for _ in range(16)]
    if mode == 1:
        return [[left[y]] * 16 for y in range(16)]
    if mode == 2:
        if top is not None and left is not None:
            value = (sum(top) + sum(left) + 16) >> 5
        elif left is not None:
            value = (sum(left) + 8) >> 4
        elif top is not None:
            value = (sum(top) + 8) >> 4
        else:
            value = 1 << (depth - 1)
        return [[value] * 16 for _ in range(16)]

    def p_top(x):
        return top_left if x < 0 else top[x]

    def p_left(y):
        return top_left if y < 0 else left[y]

    horizontal = sum((x + 1) * (p_top(8 + x) - p_top(6 - x)) for x in range(8))
    vertical = sum((y + 1) * (p_left(8 + y) - p_left(6 - y)) for y in range(8))
    a = 16 * (left[15] + top[15])
    b = (5 * horizontal + 32) >> 6
    c = (5 * vertical + 32) >> 6
    return [[clip1((a + b * (x - 7) + c * (y - 7) + 16) >> 5, depth) for x in range(16)] for y in range(16)]


# CHROMA, 4:2:2

def chroma_dc_value(block, left, top, depth):
    """DC of one 4x4 block of the 8x16 chroma prediction (8.3.4.1)."""
    x_offset = 4 * (block % 2)
    y_offset = 4 * (block // 2)
    top_sum = None if top is None else sum(top[x_offset:x_offset + 4])
    left_sum = None if left is None else sum(left[y_offset:y_offset + 4])
    if (x_offset == 0 and y_offset == 0) or (x_offset > 0 and y_offset > 0):
        if top_sum is not None and left_sum is not None:
            return (top_sum + left_sum + 4) >> 3
        if left_sum is not None:
            return (left_sum + 2) >> 2
        if top_sum is not None:
            return (top_sum + 2) >> 2
    elif x_offset > 0:
        if top_sum is not None:
            return (top_sum + 2) >> 2
        if left_sum is not None:
            return (left_sum + 2) >> 2
    else:
        if left_sum is not None:
            return (left_sum + 2) >> 2
        if top_sum is not None:
            return (top_sum + 2) >> 2
    return 1 << (depth - 1)


def intra_pred_chroma(mode, left, top, top_left, depth):
    """8x16 chroma prediction (8.3.4): left p[-1, 0..15], top p[0..7, -1]; rows of 8."""
    if mode == 0:
        prediction = [[0] * 8 for _ in range(16)]
        for block in range(8):
            value = chroma_dc_value(block, left, top, depth)
            for y in range(4):
                for x in range(4):
                    prediction[4 * (block // 2) + y][4 * (block % 2) + x] = value
        return prediction
    if mode == 1:
        return [[left[y]] * 8 for y in range(16)]
    if mode == 2:
        return [list(top) for _ in range(16)]

    def p_top(x):
        return top_left if x < 0 else top[x]

    def p_left(y):
        return top_left if y < 0 else left[y]

    horizontal = sum((x + 1) * (p_top(4 + x) - p_top(2 - x)) for x in range(4))
    vertical = sum((y + 1) * (p_left(8 + y) - p_left(6 - y)) for y in range(8))
    a = 16 * (left[15] + top[7])
    b = (34 * horizontal + 32) >> 6
    c = (5 * vertical + 32) >> 6
    return [[clip1((a + b * (x - 3) + c * (y - 7) + 16) >> 5, depth) for x in range(8)] for y in range(16)]
