import argparse
import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

from transform import (  # noqa: E402
    chroma_dc_matrix, chroma_dc_stages, dequant_4x4, dequant_8x8, in_range, inverse_scan_4x4,
    inverse_transform_4x4_stages, inverse_transform_8x8_stages, luma_dc_stages,
)

I_NXN, I_16X16, I_PCM, CONCEALED = 0, 1, 2, 3

# mb_info_t fields in declaration order (first field is the most significant)
MB_INFO_FIELDS = (
    ("mb_x", 8, 1), ("mb_y", 8, 1), ("pic_last", 1, 1), ("kind", 2, 1), ("t8x8", 1, 1),
    ("pred16", 2, 1), ("pred_chroma", 2, 1), ("pred4", 4, 16), ("avail_left", 1, 1),
    ("avail_top", 1, 1), ("avail_topleft", 1, 1), ("avail_topright", 1, 1), ("qp_y", 6, 1),
    ("qp_cb", 6, 1), ("qp_cr", 6, 1), ("cbf_luma", 1, 16), ("cbf_luma_dc", 1, 1), ("cbf_cb", 1, 8),
    ("cbf_cr", 1, 8), ("cbf_cb_dc", 1, 1), ("cbf_cr_dc", 1, 1), ("dc_luma", 18, 16), ("dc_cb", 18, 8),
    ("dc_cr", 18, 8),
)
MB_INFO_WIDTH = sum(width * count for _, width, count in MB_INFO_FIELDS)

ZIGZAG_4X4 = (0, 1, 4, 8, 5, 2, 3, 6, 9, 12, 13, 10, 7, 11, 14, 15)


def pack_info(fields):
    value = 0
    for name, width, count in MB_INFO_FIELDS:
        items = fields[name] if count > 1 else [fields[name]]
        for item in reversed(items):
            value = (value << width) | (item & ((1 << width) - 1))
    return value


def luma_block_origin(block):
    x = 4 * ((block & 1) | ((block >> 1) & 2))
    y = 4 * (((block >> 1) & 1) | ((block >> 2) & 2))
    return x, y


class Generator:
    def __init__(self, rng, depth_luma, depth_chroma, weights, stress, kinds):
        self.rng = rng
        self.depth_luma = depth_luma
        self.depth_chroma = depth_chroma
        self.weights = weights          # raster Y4, Cb4, Cr4, Y8
        self.stress = stress
        self.kinds = kinds

    # RANDOM LEVELS

    def magnitude(self):
        roll = self.rng.random()
        if self.stress or roll < 0.08:
            return self.rng.randint(1, 32767)
        if roll < 0.35:
            return self.rng.randint(5, 300)
        return self.rng.randint(1, 4)

    def sparse(self, count, skip_first=False, limit=32767):
        values = [0] * count
        positions = list(range(1 if skip_first else 0, count))
        for position in self.rng.sample(positions, self.rng.randint(1, len(positions))):
            values[position] = min(self.magnitude(), limit) * self.rng.choice((1, -1))
        return values

    @staticmethod
    def halve(values):
        return [int(value / 2) for value in values]

    # BLOCKS

    def block_4x4(self, qp, weights, depth, dc=None):
        """Raster levels and residual of one 4x4 block; dc is the scaled DC or None."""
        levels = self.sparse(16, skip_first=dc is not None)
        while True:
            c = [levels[4 * i:4 * i + 4] for i in range(4)]
            if dc is not None:
                c[0][0] = dc
            scaled = dequant_4x4(c, qp, weights, dc_from_transform=dc is not None)
            residual, stages = inverse_transform_4x4_stages(scaled)
            if in_range(scaled, depth) and in_range(stages, depth):
                if dc is not None:
                    c[0][0] = 0
                return c, residual
            levels = self.halve(levels)

    def block_8x8(self, qp, weights, depth):
        levels = self.sparse(64)
        while True:
            c = [levels[8 * i:8 * i + 8] for i in range(8)]
            scaled = dequant_8x8(c, qp, weights)
            residual, stages = inverse_transform_8x8_stages(scaled)
            if in_range(scaled, depth) and in_range(stages, depth):
                return c, residual
            levels = self.halve(levels)

    def luma_dc(self, qp, weights, depth):
        levels = self.sparse(16, limit=131071)
        while True:
            dc, stages = luma_dc_stages(levels, qp, weights)
            if in_range(stages, depth):
                return inverse_scan_4x4(levels), dc
            levels = self.halve(levels)

    def chroma_dc(self, qp, weights, depth):
        levels = self.sparse(8, limit=131071)
        while True:
            dc, stages = chroma_dc_stages(levels, qp, weights)
            if in_range(stages, depth):
                return chroma_dc_matrix(levels), dc
            levels = self.halve(levels)

    # MACROBLOCKS

    def macroblock(self, index):
        rng = self.rng
        kind, t8x8 = rng.choice(self.kinds)
        qp_limit_luma = 51 + 6 * (self.depth_luma - 8)
        qp_limit_chroma = 51 + 6 * (self.depth_chroma - 8)
        fields = {
            "mb_x": index % 200, "mb_y": index // 200, "pic_last": rng.randint(0, 1), "kind": kind,
            "t8x8": t8x8, "pred16": rng.randint(0, 3), "pred_chroma": rng.randint(0, 3),
            "pred4": [rng.randint(0, 8) for _ in range(16)], "avail_left": rng.randint(0, 1),
            "avail_top": rng.randint(0, 1), "avail_topleft": rng.randint(0, 1),
            "avail_topright": rng.randint(0, 1), "qp_y": rng.randint(0, qp_limit_luma),
            "qp_cb": rng.randint(0, qp_limit_chroma), "qp_cr": rng.randint(0, qp_limit_chroma),
            "cbf_luma": [0] * 16, "cbf_luma_dc": 0, "cbf_cb": [0] * 8, "cbf_cr": [0] * 8, "cbf_cb_dc": 0,
            "cbf_cr_dc": 0,
            # stale DC levels of uncoded DC blocks must be ignored
            "dc_luma": [rng.randint(0, (1 << 18) - 1) for _ in range(16)],
            "dc_cb": [rng.randint(0, (1 << 18) - 1) for _ in range(8)],
            "dc_cr": [rng.randint(0, (1 << 18) - 1) for _ in range(8)],
        }
        # words never written by the parser hold old data, which must never be read
        buffer = [rng.getrandbits(64) for _ in range(128)]
        readable = [False] * 128
        output = [[0] * 4 for _ in range(128)]

        def put_block(word_base, levels, residual):
            for row in range(4):
                buffer[word_base + row] = sum((levels[row][k] & 0xFFFF) << (16 * k) for k in range(4))
                readable[word_base + row] = True
                output[word_base + row] = residual[row]

        def put_residual(word_base, residual):
            for row in range(4):
                output[word_base + row] = residual[row]

        coded_share = rng.choice((0.0, 0.5, 0.9, 1.0))
        if kind == I_PCM:
            for word in range(128):
                depth = self.depth_luma if word < 64 else self.depth_chroma
                samples = [rng.randint(0, (1 << depth) - 1) for _ in range(4)]
                buffer[word] = sum(sample << (16 * k) for k, sample in enumerate(samples))
                readable[word] = True
                output[word] = samples
        elif kind == CONCEALED:
            pass
        else:
            qp = fields["qp_y"]
            if kind == I_NXN and t8x8:
                for block8 in range(4):
                    if rng.random() >= coded_share:
                        continue
                    levels, residual = self.block_8x8(qp, self.weights[3], self.depth_luma)
                    for sub in range(4):
                        top, left = 4 * (sub // 2), 4 * (sub % 2)
                        block = 4 * block8 + sub
                        fields["cbf_luma"][block] = 1
                        put_block(4 * block, [row[left:left + 4] for row in levels[top:top + 4]],
                                  [row[left:left + 4] for row in residual[top:top + 4]])
            elif kind == I_NXN:
                for block in range(16):
                    if rng.random() < coded_share:
                        fields["cbf_luma"][block] = 1
                        levels, residual = self.block_4x4(qp, self.weights[0], self.depth_luma)
                        put_block(4 * block, levels, residual)
            else:
                dc = [[0] * 4 for _ in range(4)]
                if rng.random() < 0.8:
                    fields["cbf_luma_dc"] = 1
                    raster, dc = self.luma_dc(qp, self.weights[0], self.depth_luma)
                    fields["dc_luma"] = [raster[i][j] for i in range(4) for j in range(4)]
                ac_coded = rng.random() < 0.6
                for block in range(16):
                    x, y = luma_block_origin(block)
                    if ac_coded and rng.random() < coded_share:
                        fields["cbf_luma"][block] = 1
                        levels, residual = self.block_4x4(qp, self.weights[0], self.depth_luma, dc[y // 4][x // 4])
                        put_block(4 * block, levels, residual)
                    else:
                        put_residual(4 * block, self.block_4x4_dc_only(qp, self.weights[0], dc[y // 4][x // 4])[0])
            self.chroma(fields, put_block, put_residual, coded_share)
        return fields, buffer, readable, output

    def edge_macroblock(self, index):
        """I_NxN 4x4 MB at QP'Y 24 whose first block gives r = 2048, one above the 12-bit residual range."""
        fields, buffer, readable, output = self.macroblock(index)
        fields.update(kind=I_NXN, t8x8=0, qp_y=24)
        fields["cbf_luma"] = [0] * 16
        for block in range(16):
            level = (819, -819)[block % 2] if block < 4 else 0
            levels = [[level, 0, 0, 0], [0] * 4, [0] * 4, [0] * 4]
            residual = inverse_transform_4x4_stages(dequant_4x4(levels, 24, self.weights[0]))[0]
            if level:
                fields["cbf_luma"][block] = 1
                readable[4 * block:4 * block + 4] = [True] * 4
                for row in range(4):
                    buffer[4 * block + row] = sum((levels[row][k] & 0xFFFF) << (16 * k) for k in range(4))
            else:
                readable[4 * block:4 * block + 4] = [False] * 4
            output[4 * block:4 * block + 4] = residual
        return fields, buffer, readable, output

    def block_4x4_dc_only(self, qp, weights, dc):
        c = [[0] * 4 for _ in range(4)]
        c[0][0] = dc
        scaled = dequant_4x4(c, qp, weights, dc_from_transform=True)
        return inverse_transform_4x4_stages(scaled)

    def chroma(self, fields, put_block, put_residual, coded_share):
        rng = self.rng
        for component, name in ((0, "cb"), (1, "cr")):
            qp = fields["qp_" + name]
            weights = self.weights[1 + component]
            dc = [[0, 0] for _ in range(4)]
            if rng.random() < 0.8:
                fields["cbf_%s_dc" % name] = 1
                raster, dc = self.chroma_dc(qp, weights, self.depth_chroma)
                fields["dc_" + name] = [raster[i][j] for i in range(4) for j in range(2)]
            ac_coded = rng.random() < 0.6
            for block in range(8):
                word_base = 64 + 32 * component + 4 * block
                block_dc = dc[block // 2][block % 2]
                if ac_coded and rng.random() < coded_share:
                    fields["cbf_" + name][block] = 1
                    levels, residual = self.block_4x4(qp, weights, self.depth_chroma, block_dc)
                    put_block(word_base, levels, residual)
                else:
                    put_residual(word_base, self.block_4x4_dc_only(qp, weights, block_dc)[0])


def saturate12(value):
    return max(-2048, min(2047, value))


def random_weights(rng, flat):
    def matrix(size):
        if flat:
            return [[16] * size for _ in range(size)]
        return [[rng.randint(1, 255) for _ in range(size)] for _ in range(size)]
    return [matrix(4), matrix(4), matrix(4), matrix(8)]


def main():
    parser = argparse.ArgumentParser(description="Random residual-path vectors checked by the project model.")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--mbs", type=int, default=40)
    parser.add_argument("--depth", type=int, default=8, choices=(8, 9, 10))
    parser.add_argument("--lists", choices=("flat", "random"), default="flat")
    parser.add_argument("--stress", action="store_true", help="draw every level large")
    parser.add_argument("--edge", action="store_true", help="start with an MB whose residual reaches 2048")
    parser.add_argument("--kinds", default="all", choices=("all", "4x4", "8x8", "16x16", "pcm", "concealed"))
    args = parser.parse_args()

    kinds = {
        "all": [(I_NXN, 0), (I_NXN, 1), (I_16X16, 0), (I_PCM, 0), (CONCEALED, 0), (I_NXN, 0), (I_NXN, 1),
                (I_16X16, 0)],
        "4x4": [(I_NXN, 0)],
        "8x8": [(I_NXN, 1)],
        "16x16": [(I_16X16, 0)],
        "pcm": [(I_PCM, 0)],
        "concealed": [(CONCEALED, 0)],
    }[args.kinds]

    rng = random.Random(args.seed)
    weights = random_weights(rng, args.lists == "flat")
    generator = Generator(rng, args.depth, args.depth, weights, args.stress, kinds)
    os.makedirs(args.out, exist_ok=True)

    list4 = 0
    for component in reversed(range(3)):
        for index in reversed(range(16)):
            list4 = (list4 << 8) | weights[component][index // 4][index % 4]
    list8 = 0
    for index in reversed(range(64)):
        list8 = (list8 << 8) | weights[3][index // 8][index % 8]

    with open(os.path.join(args.out, "lists.hex"), "w") as handle:
        handle.write("%096x\n%0128x\n" % (list4, list8))

    info_digits = (MB_INFO_WIDTH + 3) // 4
    with open(os.path.join(args.out, "info.hex"), "w") as info_file, \
         open(os.path.join(args.out, "readable.hex"), "w") as readable_file, \
         open(os.path.join(args.out, "buffer.hex"), "w") as buffer_file, \
         open(os.path.join(args.out, "expected.hex"), "w") as expected_file:
        for index in range(args.mbs):
            if args.edge and index == 0:
                fields, buffer, readable, output = generator.edge_macroblock(index)
            else:
                fields, buffer, readable, output = generator.macroblock(index)
            info_file.write("%0*x\n" % (info_digits, pack_info(fields)))
            readable_file.write("%032x\n" % sum(1 << word for word in range(128) if readable[word]))
            for word in range(128):
                buffer_file.write("%016x\n" % buffer[word])
                value = sum((saturate12(sample) & 0xFFFF) << (16 * k) for k, sample in enumerate(output[word]))
                expected_file.write("%016x\n" % value)


if __name__ == "__main__":
    main()
