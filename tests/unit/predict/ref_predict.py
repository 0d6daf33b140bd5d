#!/usr/bin/env python3
import argparse
import collections
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))
from model import intra  # noqa: E402

LUMA_BLOCKS = [(0, 0), (1, 0), (0, 1), (1, 1), (2, 0), (3, 0), (2, 1), (3, 1),
               (0, 2), (1, 2), (0, 3), (1, 3), (2, 2), (3, 2), (2, 3), (3, 3)]

I_NXN, I_16X16, I_PCM, CONCEALED = 0, 1, 2, 3

# (size, mode) pairs and availability patterns that the written cases use
coverage = collections.Counter()


def side(nb, points):
    """Neighbour samples as the project model takes them: a list, or None when any is missing."""
    values = [nb.get(x, y) for x, y in points]
    return None if any(v is None for v in values) else values


def agree(name, ours, theirs):
    if ours != theirs:
        raise AssertionError(f"{name}: this reference and model/intra.py differ\n{ours}\n{theirs}")


def clip(value, low, high):
    return max(low, min(high, value))


class Picture:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.planes = [
            [[0] * (16 * width) for _ in range(16 * height)],
            [[0] * (8 * width) for _ in range(16 * height)],
            [[0] * (8 * width) for _ in range(16 * height)],
        ]


class Neighbours:
    """Sample access around one macroblock with the availability of its record."""

    def __init__(self, picture, mb, plane):
        self.picture = picture
        self.mb = mb
        self.plane = plane
        self.width = 16 if plane == 0 else 8
        self.done = [[False] * 4 for _ in range(4)]

    def get(self, x, y):
        mb = self.mb
        if y < 0:
            if x < 0:
                ok = mb["topleft"]
            elif x < self.width:
                ok = mb["top"]
            else:
                ok = mb["topright"]
        elif x < 0:
            ok = mb["left"]
        elif x < self.width:
            ok = self.done[y // 4][x // 4]
        else:
            ok = False
        if not ok:
            return None
        row = 16 * mb["y"] + y
        column = self.width * mb["x"] + x
        return self.picture.planes[self.plane][row][column]

    def put(self, x, y, value):
        row = 16 * self.mb["y"] + y
        column = self.width * self.mb["x"] + x
        self.picture.planes[self.plane][row][column] = value


def predict_4x4(nb, x0, y0, mode, depth):
    p = {}
    for x in range(-1, 8):
        p[(x, -1)] = nb.get(x0 + x, y0 - 1)
    for y in range(4):
        p[(-1, y)] = nb.get(x0 - 1, y0 + y)
    if all(p[(x, -1)] is None for x in range(4, 8)) and p[(3, -1)] is not None:
        for x in range(4, 8):
            p[(x, -1)] = p[(3, -1)]
    pred = [[0] * 4 for _ in range(4)]
    for y in range(4):
        for x in range(4):
            pred[y][x] = sample_4x4(p, x, y, mode, depth)
    theirs = intra.intra_pred_4x4(mode,
                                  side(nb, [(x0 - 1, y0 + i) for i in range(4)]),
                                  side(nb, [(x0 + i, y0 - 1) for i in range(4)]),
                                  side(nb, [(x0 + 4 + i, y0 - 1) for i in range(4)]),
                                  nb.get(x0 - 1, y0 - 1), depth)
    agree(f"4x4 mode {mode} at {x0},{y0}", pred, theirs)
    coverage[("4x4", mode, p[(0, -1)] is not None, p[(-1, 0)] is not None, p[(-1, -1)] is not None,
              nb.get(x0 + 4, y0 - 1) is not None)] += 1
    return pred


def sample_4x4(p, x, y, mode, depth):
    if mode == 0:
        return p[(x, -1)]
    if mode == 1:
        return p[(-1, y)]
    if mode == 2:
        top = [p[(i, -1)] for i in range(4)]
        left = [p[(-1, i)] for i in range(4)]
        top_ok = all(v is not None for v in top)
        left_ok = all(v is not None for v in left)
        if top_ok and left_ok:
            return (sum(top) + sum(left) + 4) >> 3
        if left_ok:
            return (sum(left) + 2) >> 2
        if top_ok:
            return (sum(top) + 2) >> 2
        return 1 << (depth - 1)
    if mode == 3:
        if x == 3 and y == 3:
            return (p[(6, -1)] + 3 * p[(7, -1)] + 2) >> 2
        return (p[(x + y, -1)] + 2 * p[(x + y + 1, -1)] + p[(x + y + 2, -1)] + 2) >> 2
    if mode == 4:
        if x > y:
            return (p[(x - y - 2, -1)] + 2 * p[(x - y - 1, -1)] + p[(x - y, -1)] + 2) >> 2
        if x < y:
            return (p[(-1, y - x - 2)] + 2 * p[(-1, y - x - 1)] + p[(-1, y - x)] + 2) >> 2
        return (p[(0, -1)] + 2 * p[(-1, -1)] + p[(-1, 0)] + 2) >> 2
    if mode == 5:
        z = 2 * x - y
        if z >= 0 and z % 2 == 0:
            return (p[(x - (y >> 1) - 1, -1)] + p[(x - (y >> 1), -1)] + 1) >> 1
        if z >= 0:
            return (p[(x - (y >> 1) - 2, -1)] + 2 * p[(x - (y >> 1) - 1, -1)] + p[(x - (y >> 1), -1)] + 2) >> 2
        if z == -1:
            return (p[(-1, 0)] + 2 * p[(-1, -1)] + p[(0, -1)] + 2) >> 2
        return (p[(-1, y - 1)] + 2 * p[(-1, y - 2)] + p[(-1, y - 3)] + 2) >> 2
    if mode == 6:
        z = 2 * y - x
        if z >= 0 and z % 2 == 0:
            return (p[(-1, y - (x >> 1) - 1)] + p[(-1, y - (x >> 1))] + 1) >> 1
        if z >= 0:
            return (p[(-1, y - (x >> 1) - 2)] + 2 * p[(-1, y - (x >> 1) - 1)] + p[(-1, y - (x >> 1))] + 2) >> 2
        if z == -1:
            return (p[(-1, 0)] + 2 * p[(-1, -1)] + p[(0, -1)] + 2) >> 2
        return (p[(x - 1, -1)] + 2 * p[(x - 2, -1)] + p[(x - 3, -1)] + 2) >> 2
    if mode == 7:
        if y % 2 == 0:
            return (p[(x + (y >> 1), -1)] + p[(x + (y >> 1) + 1, -1)] + 1) >> 1
        return (p[(x + (y >> 1), -1)] + 2 * p[(x + (y >> 1) + 1, -1)] + p[(x + (y >> 1) + 2, -1)] + 2) >> 2
    z = x + 2 * y
    if z > 5:
        return p[(-1, 3)]
    if z == 5:
        return (p[(-1, 2)] + 3 * p[(-1, 3)] + 2) >> 2
    if z % 2 == 0:
        return (p[(-1, y + (x >> 1))] + p[(-1, y + (x >> 1) + 1)] + 1) >> 1
    return (p[(-1, y + (x >> 1))] + 2 * p[(-1, y + (x >> 1) + 1)] + p[(-1, y + (x >> 1) + 2)] + 2) >> 2


def filter_8x8(p):
    q = dict(p)
    top_ok = all(p[(x, -1)] is not None for x in range(16))
    left_ok = all(p[(-1, y)] is not None for y in range(8))
    corner_ok = p[(-1, -1)] is not None
    if top_ok:
        if corner_ok:
            q[(0, -1)] = (p[(-1, -1)] + 2 * p[(0, -1)] + p[(1, -1)] + 2) >> 2
        else:
            q[(0, -1)] = (3 * p[(0, -1)] + p[(1, -1)] + 2) >> 2
        for x in range(1, 15):
            q[(x, -1)] = (p[(x - 1, -1)] + 2 * p[(x, -1)] + p[(x + 1, -1)] + 2) >> 2
        q[(15, -1)] = (p[(14, -1)] + 3 * p[(15, -1)] + 2) >> 2
    if corner_ok:
        if p[(0, -1)] is None or p[(-1, 0)] is None:
            if p[(0, -1)] is not None:
                q[(-1, -1)] = (3 * p[(-1, -1)] + p[(0, -1)] + 2) >> 2
            elif p[(-1, 0)] is not None:
                q[(-1, -1)] = (3 * p[(-1, -1)] + p[(-1, 0)] + 2) >> 2
            else:
                q[(-1, -1)] = p[(-1, -1)]
        else:
            q[(-1, -1)] = (p[(0, -1)] + 2 * p[(-1, -1)] + p[(-1, 0)] + 2) >> 2
    if left_ok:
        if corner_ok:
            q[(-1, 0)] = (p[(-1, -1)] + 2 * p[(-1, 0)] + p[(-1, 1)] + 2) >> 2
        else:
            q[(-1, 0)] = (3 * p[(-1, 0)] + p[(-1, 1)] + 2) >> 2
        for y in range(1, 7):
            q[(-1, y)] = (p[(-1, y - 1)] + 2 * p[(-1, y)] + p[(-1, y + 1)] + 2) >> 2
        q[(-1, 7)] = (p[(-1, 6)] + 3 * p[(-1, 7)] + 2) >> 2
    return q


def predict_8x8(nb, x0, y0, mode, depth):
    p = {}
    for x in range(-1, 16):
        p[(x, -1)] = nb.get(x0 + x, y0 - 1)
    for y in range(8):
        p[(-1, y)] = nb.get(x0 - 1, y0 + y)
    if all(p[(x, -1)] is None for x in range(8, 16)) and p[(7, -1)] is not None:
        for x in range(8, 16):
            p[(x, -1)] = p[(7, -1)]
    q = filter_8x8(p)
    pred = [[0] * 8 for _ in range(8)]
    for y in range(8):
        for x in range(8):
            pred[y][x] = sample_8x8(q, x, y, mode, depth)
    theirs = intra.intra_pred_8x8(mode,
                                  side(nb, [(x0 - 1, y0 + i) for i in range(8)]),
                                  side(nb, [(x0 + i, y0 - 1) for i in range(8)]),
                                  side(nb, [(x0 + 8 + i, y0 - 1) for i in range(8)]),
                                  nb.get(x0 - 1, y0 - 1), depth)
    agree(f"8x8 mode {mode} at {x0},{y0}", pred, theirs)
    coverage[("8x8", mode, p[(0, -1)] is not None, p[(-1, 0)] is not None, p[(-1, -1)] is not None,
              nb.get(x0 + 8, y0 - 1) is not None)] += 1
    return pred


def sample_8x8(p, x, y, mode, depth):
    if mode == 0:
        return p[(x, -1)]
    if mode == 1:
        return p[(-1, y)]
    if mode == 2:
        top = [p[(i, -1)] for i in range(8)]
        left = [p[(-1, i)] for i in range(8)]
        top_ok = all(v is not None for v in top)
        left_ok = all(v is not None for v in left)
        if top_ok and left_ok:
            return (sum(top) + sum(left) + 8) >> 4
        if left_ok:
            return (sum(left) + 4) >> 3
        if top_ok:
            return (sum(top) + 4) >> 3
        return 1 << (depth - 1)
    if mode == 3:
        if x == 7 and y == 7:
            return (p[(14, -1)] + 3 * p[(15, -1)] + 2) >> 2
        return (p[(x + y, -1)] + 2 * p[(x + y + 1, -1)] + p[(x + y + 2, -1)] + 2) >> 2
    if mode == 4:
        if x > y:
            return (p[(x - y - 2, -1)] + 2 * p[(x - y - 1, -1)] + p[(x - y, -1)] + 2) >> 2
        if x < y:
            return (p[(-1, y - x - 2)] + 2 * p[(-1, y - x - 1)] + p[(-1, y - x)] + 2) >> 2
        return (p[(0, -1)] + 2 * p[(-1, -1)] + p[(-1, 0)] + 2) >> 2
    if mode == 5:
        z = 2 * x - y
        if z >= 0 and z % 2 == 0:
            return (p[(x - (y >> 1) - 1, -1)] + p[(x - (y >> 1), -1)] + 1) >> 1
        if z >= 0:
            return (p[(x - (y >> 1) - 2, -1)] + 2 * p[(x - (y >> 1) - 1, -1)] + p[(x - (y >> 1), -1)] + 2) >> 2
        if z == -1:
            return (p[(-1, 0)] + 2 * p[(-1, -1)] + p[(0, -1)] + 2) >> 2
        return (p[(-1, y - 2 * x - 1)] + 2 * p[(-1, y - 2 * x - 2)] + p[(-1, y - 2 * x - 3)] + 2) >> 2
    if mode == 6:
        z = 2 * y - x
        if z >= 0 and z % 2 == 0:
            return (p[(-1, y - (x >> 1) - 1)] + p[(-1, y - (x >> 1))] + 1) >> 1
        if z >= 0:
            return (p[(-1, y - (x >> 1) - 2)] + 2 * p[(-1, y - (x >> 1) - 1)] + p[(-1, y - (x >> 1))] + 2) >> 2
        if z == -1:
            return (p[(-1, 0)] + 2 * p[(-1, -1)] + p[(0, -1)] + 2) >> 2
        return (p[(x - 2 * y - 1, -1)] + 2 * p[(x - 2 * y - 2, -1)] + p[(x - 2 * y - 3, -1)] + 2) >> 2
    if mode == 7:
        if y % 2 == 0:
            return (p[(x + (y >> 1), -1)] + p[(x + (y >> 1) + 1, -1)] + 1) >> 1
        return (p[(x + (y >> 1), -1)] + 2 * p[(x + (y >> 1) + 1, -1)] + p[(x + (y >> 1) + 2, -1)] + 2) >> 2
    z = x + 2 * y
    if z > 13:
        return p[(-1, 7)]
    if z == 13:
        return (p[(-1, 6)] + 3 * p[(-1, 7)] + 2) >> 2
    if z % 2 == 0:
        return (p[(-1, y + (x >> 1))] + p[(-1, y + (x >> 1) + 1)] + 1) >> 1
    return (p[(-1, y + (x >> 1))] + 2 * p[(-1, y + (x >> 1) + 1)] + p[(-1, y + (x >> 1) + 2)] + 2) >> 2


def predict_16x16(nb, mode, depth):
    top = [nb.get(x, -1) for x in range(16)]
    left = [nb.get(-1, y) for y in range(16)]
    corner = nb.get(-1, -1)
    top_ok = all(v is not None for v in top)
    left_ok = all(v is not None for v in left)
    pred = [[0] * 16 for _ in range(16)]
    high = (1 << depth) - 1
    for y in range(16):
        for x in range(16):
            if mode == 0:
                pred[y][x] = top[x]
            elif mode == 1:
                pred[y][x] = left[y]
            elif mode == 2:
                if top_ok and left_ok:
                    pred[y][x] = (sum(top) + sum(left) + 16) >> 5
                elif left_ok:
                    pred[y][x] = (sum(left) + 8) >> 4
                elif top_ok:
                    pred[y][x] = (sum(top) + 8) >> 4
                else:
                    pred[y][x] = 1 << (depth - 1)
            else:
                edge_top = lambda i: corner if i < 0 else top[i]
                edge_left = lambda i: corner if i < 0 else left[i]
                h = sum((i + 1) * (edge_top(8 + i) - edge_top(6 - i)) for i in range(8))
                v = sum((i + 1) * (edge_left(8 + i) - edge_left(6 - i)) for i in range(8))
                a = 16 * (left[15] + top[15])
                b = (5 * h + 32) >> 6
                c = (5 * v + 32) >> 6
                pred[y][x] = clip((a + b * (x - 7) + c * (y - 7) + 16) >> 5, 0, high)
    theirs = intra.intra_pred_16x16(mode, None if not left_ok else left, None if not top_ok else top, corner, depth)
    agree(f"16x16 mode {mode}", pred, theirs)
    coverage[("16x16", mode, top_ok, left_ok, corner is not None, None)] += 1
    return pred


def predict_chroma(nb, mode, depth):
    top = [nb.get(x, -1) for x in range(8)]
    left = [nb.get(-1, y) for y in range(16)]
    corner = nb.get(-1, -1)
    pred = [[0] * 8 for _ in range(16)]
    high = (1 << depth) - 1
    for y in range(16):
        for x in range(8):
            if mode == 0:
                x_block, y_block = (x // 4) * 4, (y // 4) * 4
                block_top = top[x_block:x_block + 4]
                block_left = left[y_block:y_block + 4]
                top_ok = all(v is not None for v in block_top)
                left_ok = all(v is not None for v in block_left)
                both = (sum(block_top) + sum(block_left) + 4) >> 3 if top_ok and left_ok else None
                only_top = (sum(block_top) + 2) >> 2 if top_ok else None
                only_left = (sum(block_left) + 2) >> 2 if left_ok else None
                if (x_block, y_block) == (0, 0) or (x_block > 0 and y_block > 0):
                    order = [both, only_left, only_top]
                elif x_block > 0:
                    order = [only_top, only_left]
                else:
                    order = [only_left, only_top]
                chosen = [v for v in order if v is not None]
                pred[y][x] = chosen[0] if chosen else 1 << (depth - 1)
            elif mode == 1:
                pred[y][x] = left[y]
            elif mode == 2:
                pred[y][x] = top[x]
            else:
                edge_top = lambda i: corner if i < 0 else top[i]
                edge_left = lambda i: corner if i < 0 else left[i]
                h = sum((i + 1) * (edge_top(4 + i) - edge_top(2 - i)) for i in range(4))
                v = sum((i + 1) * (edge_left(8 + i) - edge_left(6 - i)) for i in range(8))
                a = 16 * (left[15] + top[7])
                b = (34 * h + 32) >> 6
                c = (5 * v + 32) >> 6
                pred[y][x] = clip((a + b * (x - 3) + c * (y - 7) + 16) >> 5, 0, high)
    top_ok = all(v is not None for v in top)
    left_ok = all(v is not None for v in left)
    theirs = intra.intra_pred_chroma(mode, left if left_ok else None, top if top_ok else None, corner, depth)
    agree(f"chroma mode {mode}", pred, theirs)
    coverage[("chroma", mode, top_ok, left_ok, corner is not None, None)] += 1
    return pred


def reconstruct(picture, mb, residual, depth_luma, depth_chroma):
    """Reconstruct one macroblock into the picture; residual holds 128 words of four."""
    words = []
    kind = mb["kind"]
    luma = Neighbours(picture, mb, 0)
    high = (1 << depth_luma) - 1
    if kind == I_16X16 or kind == CONCEALED:
        pred16 = predict_16x16(luma, 2 if kind == CONCEALED else mb["pred16"], depth_luma)
    if kind == I_NXN and mb["t8x8"]:
        for b8 in range(4):
            x0, y0 = 8 * (b8 % 2), 8 * (b8 // 2)
            pred = predict_8x8(luma, x0, y0, mb["pred4"][4 * b8], depth_luma)
            for sub in range(4):
                blk = 4 * b8 + sub
                bx, by = LUMA_BLOCKS[blk]
                for row in range(4):
                    word = []
                    for column in range(4):
                        x, y = 4 * bx + column, 4 * by + row
                        value = clip(pred[y - y0][x - x0] + residual[4 * blk + row][column], 0, high)
                        luma.put(x, y, value)
                        word.append(value)
                    words.append(word)
            for sub in range(4):
                bx, by = LUMA_BLOCKS[4 * b8 + sub]
                luma.done[by][bx] = True
    else:
        for blk in range(16):
            bx, by = LUMA_BLOCKS[blk]
            if kind == I_NXN:
                block = predict_4x4(luma, 4 * bx, 4 * by, mb["pred4"][blk], depth_luma)
            for row in range(4):
                word = []
                for column in range(4):
                    x, y = 4 * bx + column, 4 * by + row
                    if kind == I_NXN:
                        pred = block[row][column]
                    elif kind == I_PCM:
                        pred = 0
                    else:
                        pred = pred16[y][x]
                    value = clip(pred + residual[4 * blk + row][column], 0, high)
                    luma.put(x, y, value)
                    word.append(value)
                words.append(word)
            luma.done[by][bx] = True
    high = (1 << depth_chroma) - 1
    for plane in (1, 2):
        chroma = Neighbours(picture, mb, plane)
        if kind == I_PCM:
            pred = [[0] * 8 for _ in range(16)]
        else:
            pred = predict_chroma(chroma, 0 if kind == CONCEALED else mb["pred_chroma"], depth_chroma)
        for blk in range(8):
            bx, by = blk % 2, blk // 2
            for row in range(4):
                word = []
                for column in range(4):
                    x, y = 4 * bx + column, 4 * by + row
                    value = clip(pred[y][x] + residual[32 + 32 * plane + 4 * blk + row][column], 0, high)
                    chroma.put(x, y, value)
                    word.append(value)
                words.append(word)
    return words


# CASE GENERATION

def mb_availability(x, y, width, height, slice_first, concealed):
    address = y * width + x
    inside = lambda nx, ny: 0 <= nx < width and 0 <= ny < height
    same = lambda nx, ny: concealed or ny * width + nx >= slice_first

    def available(nx, ny):
        return inside(nx, ny) and same(nx, ny)

    assert address >= slice_first
    return {
        "left": available(x - 1, y),
        "top": available(x, y - 1),
        "topleft": available(x - 1, y - 1),
        "topright": available(x + 1, y - 1),
    }


def legal_modes(top, left, corner):
    modes = [2]
    if top:
        modes += [0, 3, 7]
    if left:
        modes += [1, 8]
    if top and left and corner:
        modes += [4, 5, 6]
    return modes


def choose_mb(rng, x, y, width, height, slice_first, weights):
    choice = rng.choices(range(5), weights=weights)[0]
    kind = [I_NXN, I_NXN, I_16X16, I_PCM, CONCEALED][choice]
    t8x8 = choice == 1
    concealed = kind == CONCEALED
    mb = {"x": x, "y": y, "kind": kind, "t8x8": t8x8, "pred16": 0, "pred_chroma": 0, "pred4": [0] * 16}
    mb.update(mb_availability(x, y, width, height, slice_first, concealed))
    top, left, corner = mb["top"], mb["left"], mb["topleft"]
    if kind == I_NXN:
        if t8x8:
            for b8 in range(4):
                bx, by = b8 % 2, b8 // 2
                mode = rng.choice(legal_modes(top or by > 0, left or bx > 0,
                                              corner_ok(bx, by, mb)))
                mb["pred4"][4 * b8:4 * b8 + 4] = [mode] * 4
        else:
            for blk in range(16):
                bx, by = LUMA_BLOCKS[blk]
                mb["pred4"][blk] = rng.choice(legal_modes(top or by > 0, left or bx > 0,
                                                          corner_ok(bx, by, mb)))
    if kind == I_16X16:
        modes = [2] + ([0] if top else []) + ([1] if left else []) + ([3] if top and left and corner else [])
        mb["pred16"] = rng.choice(modes)
    if kind in (I_NXN, I_16X16):
        modes = [0] + ([1] if left else []) + ([2] if top else []) + ([3] if top and left and corner else [])
        mb["pred_chroma"] = rng.choice(modes)
    return mb


def corner_ok(bx, by, mb):
    if bx == 0 and by == 0:
        return mb["topleft"]
    if bx == 0:
        return mb["left"]
    if by == 0:
        return mb["top"]
    return True


def residual_words(rng, kind, depth_luma, depth_chroma, spread):
    words = []
    for index in range(128):
        depth = depth_luma if index < 64 else depth_chroma
        if kind == CONCEALED:
            words.append([0, 0, 0, 0])
        elif kind == I_PCM:
            words.append([rng.randrange(1 << depth) for _ in range(4)])
        elif spread == 0:
            words.append([0, 0, 0, 0])
        elif rng.random() < 0.3:
            words.append([0, 0, 0, 0])
        else:
            words.append([int(rng.gauss(0, spread)) if rng.random() < 0.95
                          else rng.randrange(-32768, 32768) for _ in range(4)])
    return words


def word_hex(samples):
    value = 0
    for k, sample in enumerate(samples):
        value |= (sample & 0xFFFF) << (16 * k)
    return f"{value:016x}"


def generate(path, seed, pictures, depths, weights, spread, whole_slices):
    rng = random.Random(seed)
    os.makedirs(path, exist_ok=True)
    mb_lines = []
    res_lines = []
    exp_lines = []
    for width, height in pictures:
        picture = Picture(width, height)
        count = width * height
        if whole_slices:
            starts = [0]
        else:
            starts = sorted({0} | {rng.randrange(count) for _ in range(rng.randrange(3))})
        for address in range(count):
            x, y = address % width, address // width
            slice_first = max(s for s in starts if s <= address)
            mb = choose_mb(rng, x, y, width, height, slice_first, weights)
            mb["pic_last"] = address == count - 1
            residual = residual_words(rng, mb["kind"], depths[0], depths[1], spread)
            words = reconstruct(picture, mb, residual, depths[0], depths[1])
            pred4 = "".join(f"{m:x}" for m in reversed(mb["pred4"]))
            mb_lines.append(f"{x} {y} {int(mb['pic_last'])} {mb['kind']} {int(mb['t8x8'])} "
                            f"{mb['pred16']} {mb['pred_chroma']} {pred4} {int(mb['left'])} "
                            f"{int(mb['top'])} {int(mb['topleft'])} {int(mb['topright'])}")
            res_lines += [word_hex(w) for w in residual]
            for index, word in enumerate(words):
                last = int(mb["pic_last"] and index == 127)
                exp_lines.append(f"{last}{word_hex(word)}")
    with open(os.path.join(path, "case.txt"), "w") as out:
        out.write(f"{depths[0]} {depths[1]} {len(mb_lines)}\n")
        out.write("\n".join(mb_lines) + "\n")
    with open(os.path.join(path, "res.hex"), "w") as out:
        out.write("\n".join(res_lines) + "\n")
    with open(os.path.join(path, "exp.hex"), "w") as out:
        out.write("\n".join(exp_lines) + "\n")


# Spread 0 gives zero residual words, as a coded_block_pattern of 0 does. Whole slices put each picture
# in one slice; otherwise up to two more slices start at random MBs.
CASES = {
    # name: seed, pictures, (luma depth, chroma depth), kind weights (4x4, 8x8, 16x16, PCM, concealed), spread,
    # whole slices
    "mixed8": (1, [(5, 4), (3, 3)], (8, 8), [3, 3, 3, 1, 1], 20, False),
    "mixed10": (2, [(4, 5), (6, 2)], (10, 10), [3, 3, 3, 1, 1], 40, False),
    "depths": (3, [(4, 3), (2, 4)], (10, 8), [3, 3, 3, 1, 1], 30, False),
    "nxn4": (4, [(6, 4)], (9, 10), [1, 0, 0, 0, 0], 10, False),
    "nxn8": (5, [(6, 4)], (8, 9), [0, 1, 0, 0, 0], 10, False),
    "nxn8_uncoded": (11, [(20, 2), (20, 2)], (8, 8), [0, 1, 0, 0, 0], 0, True),
    "large": (6, [(8, 6)], (10, 10), [0, 0, 1, 0, 0], 10, False),
    "conceal": (7, [(4, 3), (1, 3)], (8, 10), [1, 0, 1, 0, 3], 10, False),
    "pcm": (8, [(3, 2)], (10, 9), [1, 0, 0, 2, 0], 10, False),
    "narrow": (9, [(1, 5), (2, 3)], (10, 10), [3, 3, 3, 1, 1], 10, False),
    "wide": (10, [(240, 2)], (10, 10), [3, 3, 3, 1, 1], 10, False),
}


def main():
    parser = argparse.ArgumentParser(description="Write unit cases of the intra predictor.")
    parser.add_argument("out", help="folder for the case folders")
    parser.add_argument("names", nargs="*", help="cases to write, all when none")
    arguments = parser.parse_args()
    for name in arguments.names or CASES:
        generate(os.path.join(arguments.out, name), *CASES[name])
    missing = []
    for size, modes in (("4x4", range(9)), ("8x8", range(9)), ("16x16", range(4)), ("chroma", range(4))):
        used = collections.Counter()
        patterns = collections.Counter()
        for key, count in coverage.items():
            if key[0] == size:
                used[key[1]] += count
                patterns[key[2:]] += count
        print(f"{size:6} blocks by mode: " + " ".join(f"{m}:{used[m]}" for m in modes)
              + f"; neighbour patterns (top, left, corner, top-right): {len(patterns)}")
        missing += [f"{size} mode {m}" for m in modes if used[m] == 0]
    if missing and not arguments.names:
        print("FAIL modes never predicted: " + ", ".join(missing))
        sys.exit(1)


if __name__ == "__main__":
    main()
