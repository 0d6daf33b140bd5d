#!/usr/bin/env python3
"""Vectors for the syntax parser unit bench, made with the project's model (gen_vectors.py SEED OUTDIR)."""

import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

from cabac import ArithmeticDecoder, make_context_table  # noqa: E402
from encoder import encode_slice  # noqa: E402
from generator import Profile, SyntaxGenerator  # noqa: E402
from parse import SliceParser, saturate_levels  # noqa: E402
from syntax import I_16X16, I_NXN, I_PCM, qp_delta_range  # noqa: E402
from tables import chroma4x4_index, luma4x4_index  # noqa: E402
from transform import chroma_dc_matrix, inverse_scan_4x4, inverse_scan_8x8  # noqa: E402

KIND_DECISION, KIND_BYPASS, KIND_TERMINATE = 0, 1, 3
KIND_CODE = {I_NXN: 0, I_16X16: 1, I_PCM: 2}
CONCEALED = 3

# context group of each decision context, as the context store caches them
GROUPS = [(0, 3, 10), (0, 60, 84), (0, 399, 401), (1, 85, 88), (1, 105, 119), (1, 166, 180), (1, 227, 236),
          (2, 89, 92), (2, 120, 133), (2, 181, 194), (2, 237, 246), (3, 93, 96), (3, 134, 148), (3, 195, 209),
          (3, 247, 256), (4, 97, 100), (4, 149, 151), (4, 210, 212), (4, 257, 265), (5, 101, 104),
          (5, 152, 165), (5, 213, 226), (5, 266, 275), (6, 402, 435)]


def group_of(ctx):
    for group, low, high in GROUPS:
        if low <= ctx <= high:
            return group
    raise ValueError("context %d has no group" % ctx)


# LOGGING DECODER

class LoggingEngine(ArithmeticDecoder):
    """The model's engine, recording every bin and the first bin that reads past the payload.

    The bench answers each request of the parser with the next bin of this log,
    after checking the request's kind, context and group.
    """

    def __init__(self, reader, log):
        super().__init__(reader)
        self.log = log
        self.overrun_bin = None

    def _note(self, kind, ctx, value):
        self.log.append([kind, ctx, value, -1])
        if self.reader.overrun and self.overrun_bin is None:
            self.overrun_bin = len(self.log) - 1
        return value

    def decision(self, states, ctx):
        return self._note(KIND_DECISION, ctx, super().decision(states, ctx))

    def bypass(self):
        return self._note(KIND_BYPASS, 0, super().bypass())

    def terminate(self):
        return self._note(KIND_TERMINATE, 276, super().terminate())


class LoggingParser(SliceParser):
    """The model's slice parser with the logging engine; PCM reads note their bit position."""

    def __init__(self, *args, **kwargs):
        super().__init__(*args, **kwargs)
        self.log = []
        self.engine = LoggingEngine(self.reader, self.log)
        self.pcm_restart_overrun = False

    def _pcm(self, mb):
        self.log[-1][3] = self.reader.position
        before = self.reader.overrun
        self.reader.align()
        mb.pcm_luma = [self.reader.read(self.depth_luma) for _ in range(256)]
        mb.pcm_chroma = [[self.reader.read(self.depth_chroma) for _ in range(128)] for _ in range(2)]
        samples_overrun = self.reader.overrun
        self.engine.start()
        if self.reader.overrun and not samples_overrun and not before:
            self.pcm_restart_overrun = True


# EXPECTED MB RECORDS

FIELDS = [("mb_x", 8), ("mb_y", 8), ("pic_last", 1), ("kind", 2), ("t8x8", 1), ("pred16", 2),
          ("pred_chroma", 2), ("pred4", 64), ("avail_left", 1), ("avail_top", 1), ("avail_topleft", 1),
          ("avail_topright", 1), ("qp_y", 6), ("qp_cb", 6), ("qp_cr", 6), ("cbf_luma", 16), ("cbf_luma_dc", 1),
          ("cbf_cb", 8), ("cbf_cr", 8), ("cbf_cb_dc", 1), ("cbf_cr_dc", 1), ("dc_luma", 16 * 18),
          ("dc_cb", 8 * 18), ("dc_cr", 8 * 18)]
INFO_BITS = sum(width for _, width in FIELDS)


def pack_array(values, width):
    """Packed array [n-1:0][width-1:0], element 0 in the low bits."""
    word = 0
    for index, value in enumerate(values):
        word |= (value & ((1 << width) - 1)) << (index * width)
    return word


def pack_info(values):
    word = 0
    for name, width in FIELDS:
        word = (word << width) | (values.get(name, 0) & ((1 << width) - 1))
    return word


def pack_mask(dont_care):
    word = 0
    for name, width in FIELDS:
        word = (word << width) | (0 if name in dont_care else (1 << width) - 1)
    return word


def bits_of(flags):
    return sum(1 << index for index, flag in enumerate(flags) if flag)


def word_of(samples):
    return sum((value & 0xFFFF) << (16 * column) for column, value in enumerate(samples))


class Expectation:
    """The MB records and buffer words that the parser must hand over, in order."""

    def __init__(self):
        self.mbs = []
        self.errors = 0
        self.concealed = 0
        self.saturated = 0

    def concealed_mb(self, width, height, address):
        x, y = address % width, address // width
        values = {"mb_x": x, "mb_y": y, "pic_last": int(address == width * height - 1), "kind": CONCEALED,
                  "pred16": 2, "avail_left": int(x > 0), "avail_top": int(y > 0),
                  "avail_topleft": int(x > 0 and y > 0), "avail_topright": int(y > 0 and x < width - 1)}
        self.mbs.append((pack_info(values), pack_mask({"qp_y", "qp_cb", "qp_cr"}), []))
        self.concealed += 1

    def decoded_mb(self, width, height, parsed):
        mb = parsed.syntax
        address = parsed.address
        levels, saturated = saturate_levels(mb)
        self.saturated += count_saturated(mb)
        del saturated
        values = {"mb_x": address % width, "mb_y": address // width,
                  "pic_last": int(address == width * height - 1), "kind": KIND_CODE[mb.mb_type],
                  "avail_left": int(parsed.avail_left), "avail_top": int(parsed.avail_top),
                  "avail_topleft": int(parsed.avail_topleft), "avail_topright": int(parsed.avail_topright),
                  "qp_y": parsed.qp_y_prime, "qp_cb": parsed.qp_cb_prime, "qp_cr": parsed.qp_cr_prime}
        dont_care = set()
        words = []
        if mb.mb_type == I_PCM:
            values.update(cbf_luma=0xFFFF, cbf_luma_dc=1, cbf_cb=0xFF, cbf_cr=0xFF, cbf_cb_dc=1, cbf_cr_dc=1)
            dont_care.add("pred4")
            words = pcm_words(mb)
        else:
            values["pred_chroma"] = mb.chroma_mode
            values["cbf_luma"] = bits_of(parsed.luma_cbf)
            values["cbf_cb"] = bits_of(parsed.chroma_cbf[0])
            values["cbf_cr"] = bits_of(parsed.chroma_cbf[1])
            values["cbf_cb_dc"] = parsed.chroma_dc_cbf[0]
            values["cbf_cr_dc"] = parsed.chroma_dc_cbf[1]
            if mb.mb_type == I_NXN:
                values["t8x8"] = mb.transform_8x8
                values["pred4"] = pack_array(parsed.modes, 4)
            else:
                values["pred16"] = mb.pred16
                values["cbf_luma_dc"] = parsed.luma_dc_cbf
                dont_care.add("pred4")
                dc = inverse_scan_4x4(levels.luma_dc)
                values["dc_luma"] = pack_array([dc[row][column] for row in range(4) for column in range(4)], 18)
            for component, name in ((0, "dc_cb"), (1, "dc_cr")):
                if mb.cbp_chroma:
                    dc = chroma_dc_matrix(levels.chroma_dc[component])
                    values[name] = pack_array([dc[row][column] for row in range(4) for column in range(2)], 18)
            words = residual_words(mb, levels, parsed)
        self.mbs.append((pack_info(values), pack_mask(dont_care), words))


def count_saturated(mb):
    count = 0
    for group, limit in (([mb.luma_dc] + mb.chroma_dc, 1 << 17),
                         (mb.luma + mb.luma8x8 + [b for plane in mb.chroma_ac for b in plane], 1 << 15)):
        for block in group:
            count += sum(1 for level in block if level >= limit or level < -limit)
    return count


def pcm_words(mb):
    words = []
    for y in range(16):
        for x in range(0, 16, 4):
            words.append((4 * luma4x4_index(x, y) + y % 4, word_of(mb.pcm_luma[16 * y + x:16 * y + x + 4])))
    for component in range(2):
        for y in range(16):
            for x in range(0, 8, 4):
                address = 64 + 32 * component + 4 * chroma4x4_index(x, y) + y % 4
                words.append((address, word_of(mb.pcm_chroma[component][8 * y + x:8 * y + x + 4])))
    return words


def residual_words(mb, levels, parsed):
    words = []
    for block in range(16):
        if not parsed.luma_cbf[block] or (mb.mb_type == I_NXN and mb.transform_8x8):
            continue
        if mb.mb_type == I_16X16:
            matrix = inverse_scan_4x4(levels.luma[block][:15], start=1)
        else:
            matrix = inverse_scan_4x4(levels.luma[block])
        words += [(4 * block + row, word_of(matrix[row])) for row in range(4)]
    if mb.mb_type == I_NXN and mb.transform_8x8:
        for block8 in range(4):
            if not mb.cbp_luma >> block8 & 1:
                continue
            matrix = inverse_scan_8x8(levels.luma8x8[block8])
            for sub in range(4):
                x0, y0 = 4 * (sub % 2), 4 * (sub // 2)
                for row in range(4):
                    words.append((4 * (4 * block8 + sub) + row, word_of(matrix[y0 + row][x0:x0 + 4])))
    for component in range(2):
        for block in range(8):
            if not parsed.chroma_cbf[component][block]:
                continue
            matrix = inverse_scan_4x4(levels.chroma_ac[component][block], start=1)
            words += [(64 + 32 * component + 4 * block + row, word_of(matrix[row])) for row in range(4)]
    return words


# SCENARIO

def damaged(rng, data):
    data = bytearray(data)
    choice = rng.random()
    if choice < 0.4 and data:
        for _ in range(rng.randint(1, 3)):
            data[rng.randrange(len(data))] ^= 1 << rng.randrange(8)
    elif choice < 0.7 and len(data) > 2:
        data = data[:rng.randrange(1, len(data))]
    else:
        data = bytearray(rng.randrange(256) for _ in range(rng.randint(1, 40)))
    return bytes(data)


class Scenario:
    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.table = make_context_table()
        self.commands = []
        self.expect = Expectation()
        self.width = self.height = 0
        self.depth_luma = self.depth_chroma = 8
        self.position = 0
        self.generator = None

    def picture_mbs(self):
        return self.width * self.height

    def conceal_to(self, target):
        while self.position != target:
            self.expect.concealed_mb(self.width, self.height, self.position)
            self.position = (self.position + 1) % self.picture_mbs()

    def config(self, width, height, depth_luma, depth_chroma, profile):
        if self.width:
            self.flush()
        self.width, self.height = width, height
        self.depth_luma, self.depth_chroma = depth_luma, depth_chroma
        self.generator = SyntaxGenerator(self.rng.randrange(1 << 30), width, height, depth_luma, depth_chroma,
                                         profile)
        self.commands.append(("C", width, height, depth_luma, depth_chroma))

    def flush(self):
        if self.position != 0:
            self.conceal_to(0)
        self.commands.append(("F",))

    def slice(self, first, end, damage=False, mbs=None, cut=None, qp=None):
        """One slice; mbs replaces the drawn syntax, cut(data, parser) shortens the encoded bytes, and qp
        fixes (SliceQPY, cb offset, cr offset, transform_8x8_mode_flag)."""
        rng = self.rng
        low = -6 * (self.depth_luma - 8)
        slice_qp = rng.randint(max(low, 0), 40) if rng.random() < 0.8 else rng.randint(low, 51)
        cb_offset = rng.randint(-12, 12)
        cr_offset = rng.randint(-12, 12)
        t8x8 = int(rng.random() < 0.7)
        if qp is not None:
            slice_qp, cb_offset, cr_offset, t8x8 = qp
        if mbs is None:
            mbs = self.generator.slice_mbs(first, end - first, slice_qp, cb_offset, cr_offset, bool(t8x8))
        data, _ = encode_slice(mbs, first, self.width, self.height, slice_qp, self.table, t8x8,
                               self.depth_luma, self.depth_chroma)
        if damage:
            data = damaged(rng, data)
        if cut is not None:
            probe = LoggingParser(data, first, end, self.width, self.height, slice_qp, cb_offset, cr_offset, t8x8,
                                  self.table, self.depth_luma, self.depth_chroma)
            probe.run()
            data = cut(data, probe)
        parser = LoggingParser(data, first, end, self.width, self.height, slice_qp, cb_offset, cr_offset, t8x8,
                               self.table, self.depth_luma, self.depth_chroma)
        result = parser.run()
        init_overrun = parser.engine.overrun_bin is None and parser.reader.overrun and not parser.log
        abort_bin = parser.engine.overrun_bin
        if abort_bin is not None and parser.log[abort_bin][3] >= 0:
            abort_bin = None
        for entry in parser.log:
            entry.append(group_of(entry[1]) if entry[0] == KIND_DECISION else 7)
        self.commands.append(("S", first, end, slice_qp, cb_offset, cr_offset, t8x8, parser.log, abort_bin,
                              int(init_overrun), int(parser.pcm_restart_overrun), data,
                              int(result.error_address is not None)))

        if first < self.position:
            self.conceal_to(0)
        self.conceal_to(first)
        for parsed in result.mbs:
            self.expect.decoded_mb(self.width, self.height, parsed)
        if result.error_address is not None:
            self.expect.errors += 1
            for address in range(result.error_address, end):
                self.expect.concealed_mb(self.width, self.height, address)
        self.position = end % self.picture_mbs()

    def random_pictures(self, count):
        rng = self.rng
        for _ in range(count):
            profile = Profile(kinds={"4x4": 3, "8x8": 2, "16x16": 3, "pcm": rng.choice((0, 0, 1))},
                              escape_rate=rng.choice((0.0, 0.02, 0.2)), escape_size=rng.choice((200, 40000)),
                              qp_delta_rate=0.4, qp_delta_size=rng.choice((4, 30)))
            depth = rng.choice((8, 9, 10))
            if rng.random() < 0.25:
                width, height = rng.randint(16, 64), rng.randint(1, 2)
            else:
                width, height = rng.randint(1, 5), rng.randint(1, 4)
            self.config(width, height, depth, rng.choice((8, depth, 10)), profile)
            for _ in range(rng.randint(1, 3)):
                mbs = self.picture_mbs()
                cuts = sorted(rng.sample(range(1, mbs), min(mbs - 1, rng.randint(0, 3))))
                bounds = list(zip([0] + cuts, cuts + [mbs]))
                for first, end in bounds:
                    if rng.random() < 0.12:
                        continue
                    self.slice(first, end, damage=rng.random() < 0.2)
                if rng.random() < 0.2:
                    first = rng.randrange(mbs)
                    self.slice(first, rng.randint(first + 1, mbs), damage=rng.random() < 0.3)
            if rng.random() < 0.5:
                self.flush()

    def directed(self):
        """Saturated levels, a payload too short for the engine start, and PCM cut inside and after its samples."""
        self.config(2, 1, 10, 10, Profile(kinds={"16x16": 1}))
        big = self.generator.macroblock(0, 0, True, "16x16")
        big.cbp_luma = 15
        big.luma_dc = [131080, -131085, 5, 131072, -131072, 131071, -131073] + [0] * 9
        big.luma = [[40000, -50000, 32767, -32768, 32768, -32769] + [0] * 9] + [[0] * 15 for _ in range(15)]
        plain = self.generator.macroblock(1, 0, True, "4x4")
        self.slice(0, 2, mbs=[big, plain])
        self.slice(0, 2, cut=lambda data, probe: data[:1])
        self.slice(0, 2, mbs=[self.generator.macroblock(0, 0, True, "pcm"), self.generator.macroblock(1, 0, True, "4x4")])
        low, high = qp_delta_range(self.depth_luma)
        for delta in (low, high, high + 1, low - 1):
            coded = self.generator.macroblock(0, 0, True, "16x16")
            coded.qp_delta = delta
            self.slice(0, 2, mbs=[coded, self.generator.macroblock(1, 0, True, "16x16")])
        for keep in ("after", "inside"):
            pcm_mb = self.generator.macroblock(0, 0, True, "pcm")

            def cut(data, probe, keep=keep):
                position = next(entry[3] for entry in probe.log if entry[3] >= 0)
                samples = (position + 7) // 8 * 8 + 256 * self.depth_luma + 256 * self.depth_chroma
                return data[:samples // 8] if keep == "after" else data[:samples // 8 - 40]

            self.slice(0, 2, mbs=[pcm_mb, self.generator.macroblock(1, 0, True, "4x4")], cut=cut)
        self.overread_at_mb_end()
        self.flush()

    def overread_at_mb_end(self):
        """A slice cut so that the first bit read past the payload comes with the last syntax bin of MB 0."""
        for _ in range(40):
            mbs = [self.generator.macroblock(0, 0, True, "4x4"), self.generator.macroblock(1, 0, True, "4x4")]
            data, _ = encode_slice(mbs, 0, self.width, self.height, 30, self.table, 1, self.depth_luma,
                                   self.depth_chroma)
            full = LoggingParser(data, 0, 2, self.width, self.height, 30, 0, 0, 1, self.table, self.depth_luma,
                                 self.depth_chroma)
            first = full.run().mbs[0]
            last_syntax_bin = first.bins_decision + first.bins_bypass + first.bins_terminate - 2
            for size in range(len(data) - 1, 0, -1):
                probe = LoggingParser(data[:size], 0, 2, self.width, self.height, 30, 0, 0, 1, self.table,
                                      self.depth_luma, self.depth_chroma)
                probe.run()
                if probe.engine.overrun_bin == last_syntax_bin:
                    self.slice(0, 2, mbs=mbs, cut=lambda data, probe, size=size: data[:size], qp=(30, 0, 0, 1))
                    return
        raise ValueError("no cut puts the over-read at the end of MB 0")

    def write(self, outdir):
        os.makedirs(outdir, exist_ok=True)
        with open(os.path.join(outdir, "commands.txt"), "w") as out:
            for command in self.commands:
                if command[0] == "C":
                    out.write("C %d %d %d %d\n" % command[1:])
                elif command[0] == "F":
                    out.write("F\n")
                else:
                    (_, first, end, qp, cb, cr, t8x8, log, abort_bin, init_overrun, restart_overrun,
                     data, error) = command
                    out.write("S %d %d %d %d %d %d %d %d %d %d %d %d\n" % (
                        first, end, qp & 0x7F, cb & 0x1F, cr & 0x1F, t8x8, len(log),
                        -1 if abort_bin is None else abort_bin, init_overrun, restart_overrun, len(data), error))
                    for kind, ctx, value, pcm, group in log:
                        out.write("B %d %d %d %d %d\n" % (kind, ctx, group, value, pcm))
                    for byte in data:
                        out.write("D %02x\n" % byte)
            out.write("X\n")
        chunks = (INFO_BITS + 31) // 32
        with open(os.path.join(outdir, "expected.txt"), "w") as out:
            for info, mask, words in self.expect.mbs:
                out.write("M %d\n" % len(words))
                out.write(" ".join("%08x" % (info >> (32 * i) & 0xFFFFFFFF) for i in range(chunks)) + "\n")
                out.write(" ".join("%08x" % (mask >> (32 * i) & 0xFFFFFFFF) for i in range(chunks)) + "\n")
                for address, data in words:
                    out.write("W %d %016x\n" % (address, data))
            out.write("E %d %d %d\n" % (self.expect.errors, self.expect.concealed, self.expect.saturated))


def main():
    seed = int(sys.argv[1])
    outdir = sys.argv[2]
    scenario = Scenario(seed)
    scenario.random_pictures(3)
    scenario.directed()
    scenario.write(outdir)
    decoded = sum(1 for info, _, _ in scenario.expect.mbs if (info >> (INFO_BITS - 19)) & 3 != CONCEALED)
    print("seed %d: %d MBs (%d decoded), %d errors, %d bins" % (
        seed, len(scenario.expect.mbs), decoded, scenario.expect.errors,
        sum(len(c[7]) for c in scenario.commands if c[0] == "S")))


if __name__ == "__main__":
    main()
