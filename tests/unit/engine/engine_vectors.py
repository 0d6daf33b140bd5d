#!/usr/bin/env python3
import argparse
import os
import random

# rangeTabLPS and transIdxLPS, ITU-T H.264 Tables 9-44 and 9-45
RANGE_LPS = [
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
]
TRANS_LPS = [
    0, 0, 1, 2, 2, 4, 4, 5, 6, 7, 8, 9, 9, 11, 11, 12,
    13, 13, 15, 15, 16, 16, 18, 18, 19, 19, 21, 21, 22, 22, 23, 24,
    24, 25, 26, 26, 27, 27, 28, 29, 29, 30, 30, 30, 31, 32, 32, 33,
    33, 33, 34, 34, 35, 35, 35, 36, 36, 36, 37, 37, 37, 38, 38, 63,
]

# Context groups of the bin interface and their ctxIdx ranges
GROUPS = {
    0: [(3, 10), (60, 63), (64, 67), (68, 69), (73, 84), (399, 401)],
    1: [(85, 88), (105, 119), (166, 180), (227, 236)],
    2: [(89, 92), (120, 133), (181, 194), (237, 246)],
    3: [(93, 96), (134, 148), (195, 209), (247, 256)],
    4: [(97, 100), (149, 151), (210, 212), (257, 265)],
    5: [(101, 104), (152, 165), (213, 226), (266, 275)],
    6: [(402, 416), (417, 425), (426, 435)],
}
GROUP_CONTEXTS = {g: [c for low, high in ranges for c in range(low, high + 1)] for g, ranges in GROUPS.items()}

DECISION, BYPASS, BYPASS2, TERMINATE = 0, 1, 2, 3
OP_BIN, OP_HINT, OP_CTX_INIT, OP_ENG_INIT, OP_PCM, OP_SLICE, OP_SLICE_END, OP_TABLE, OP_RESET, OP_END = 0, 1, 2, 3, 4, 5, 6, 7, 8, 15


def init_state(m, n, qp):
    pre = max(1, min(126, ((m * qp) >> 4) + n))
    if pre <= 63:
        return [63 - pre, 0]
    return [pre - 64, 1]


class BitWriter:
    def __init__(self):
        self.bits = []

    def put(self, bit):
        self.bits.append(bit)

    def align_zero(self):
        while len(self.bits) % 8:
            self.bits.append(0)

    def to_bytes(self):
        assert len(self.bits) % 8 == 0
        return bytes(int(''.join(map(str, self.bits[i:i + 8])), 2) for i in range(0, len(self.bits), 8))


class Encoder:
    """Arithmetic encoder of the standard's 9.3.4.2 to 9.3.4.5."""

    def __init__(self, writer):
        self.out = writer
        self.start()

    def start(self):
        self.low = 0
        self.range = 510
        self.first_bit = True
        self.outstanding = 0

    def put_bit(self, bit):
        if self.first_bit:
            self.first_bit = False
        else:
            self.out.put(bit)
        while self.outstanding:
            self.out.put(1 - bit)
            self.outstanding -= 1

    def renorm(self):
        while self.range < 256:
            if self.low < 256:
                self.put_bit(0)
            elif self.low >= 512:
                self.low -= 512
                self.put_bit(1)
            else:
                self.low -= 256
                self.outstanding += 1
            self.range <<= 1
            self.low <<= 1

    def decision(self, state, bin_value):
        range_lps = RANGE_LPS[state[0]][(self.range >> 6) & 3]
        self.range -= range_lps
        if bin_value != state[1]:
            self.low += self.range
            self.range = range_lps
            if state[0] == 0:
                state[1] = 1 - state[1]
            state[0] = TRANS_LPS[state[0]]
        else:
            state[0] = min(state[0] + 1, 62)
        self.renorm()

    def bypass(self, bin_value):
        self.low <<= 1
        if bin_value:
            self.low += self.range
        if self.low >= 1024:
            self.put_bit(1)
            self.low -= 1024
        elif self.low < 512:
            self.put_bit(0)
        else:
            self.low -= 512
            self.outstanding += 1

    def terminate(self, bin_value):
        self.range -= 2
        if bin_value:
            self.low += self.range
            self.range = 2
            self.renorm()
            self.put_bit((self.low >> 9) & 1)
            bits = ((self.low >> 7) & 3) | 1
            self.out.put(bits >> 1)
            self.out.put(bits & 1)
        else:
            self.renorm()


class Decoder:
    """Arithmetic decoder of the standard's 9.3.1.2 and 9.3.3.2, one bit per renormalization step."""

    def __init__(self, data):
        self.data = data
        self.position = 0

    def read(self):
        byte = self.position >> 3
        bit = (self.data[byte] >> (7 - (self.position & 7))) & 1 if byte < len(self.data) else 0
        self.position += 1
        return bit

    def start(self):
        self.range = 510
        self.offset = 0
        for _ in range(9):
            self.offset = (self.offset << 1) | self.read()

    def renorm(self):
        while self.range < 256:
            self.range <<= 1
            self.offset = (self.offset << 1) | self.read()

    def decision(self, state):
        range_lps = RANGE_LPS[state[0]][(self.range >> 6) & 3]
        self.range -= range_lps
        if self.offset >= self.range:
            bin_value = 1 - state[1]
            self.offset -= self.range
            self.range = range_lps
            if state[0] == 0:
                state[1] = 1 - state[1]
            state[0] = TRANS_LPS[state[0]]
        else:
            bin_value = state[1]
            state[0] = min(state[0] + 1, 62)
        self.renorm()
        return bin_value

    def bypass(self):
        self.offset = (self.offset << 1) | self.read()
        if self.offset >= self.range:
            self.offset -= self.range
            return 1
        return 0

    def terminate(self):
        self.range -= 2
        if self.offset >= self.range:
            return 1
        self.renorm()
        return 0


def pack(op, fields):
    word = op << 60
    for value, low, width in fields:
        assert 0 <= value < (1 << width), (value, width)
        word |= value << low
    return word


def bin_op(kind, ctx, grp, bins, wait, gap, check=False, position=0):
    return pack(OP_BIN, [(kind, 58, 2), (ctx, 48, 10), (grp, 45, 3), (bins, 43, 2), (int(wait), 42, 1),
                         (gap, 36, 6), (int(check), 32, 1), (position, 0, 32)])


class Scenario:
    def __init__(self, seed, slices, length, dependent):
        self.rng = random.Random(seed)
        self.dependent = dependent
        self.slices = slices
        self.length = length
        self.ops = []
        self.stream = bytearray()
        self.tables = []
        self.trace = []                   # (kind, ctx, bins) for the reference decode
        self.counts = {'decision': 0, 'bypass': 0, 'pair': 0, 'terminate': 0, 'pcm': 0, 'slices': 0, 'resets': 0}
        self.last_decision = None

    def new_table(self):
        rng = self.rng
        table = [(rng.randint(-128, 127), rng.randint(-128, 127)) for _ in range(1024)]
        self.tables.append(table)
        self.ops.append(pack(OP_TABLE, [(len(self.tables) - 1, 0, 8)]))
        return table

    def pick_bin(self, state):
        rng = self.rng
        if rng.random() < 0.1:
            return rng.randint(0, 1)
        lps_chance = 0.5 * (0.949 ** state[0])
        return 1 - state[1] if rng.random() < lps_chance else state[1]

    def timing(self):
        rng = self.rng
        if self.dependent:
            return True, 0
        wait = rng.random() < 0.5
        gap = 0 if rng.random() < 0.7 else rng.randint(1, 5)
        return wait, gap

    def emit_bin(self, encoder, states, kind, ctx=0, grp=7, value=None):
        wait, gap = self.timing()
        if kind == DECISION:
            state = states[ctx]
            bins = self.pick_bin(state) if value is None else value
            encoder.decision(state, bins)
            self.counts['decision'] += 1
            self.last_decision = (ctx, grp)
        elif kind == BYPASS:
            bins = self.rng.randint(0, 1)
            encoder.bypass(bins)
            self.counts['bypass'] += 1
        elif kind == BYPASS2:
            bins = self.rng.randint(0, 3)
            encoder.bypass(bins >> 1)
            encoder.bypass(bins & 1)
            self.counts['pair'] += 1
        else:
            bins = value
            encoder.terminate(bins)
            self.counts['terminate'] += 1
        check = kind == TERMINATE and bins == 1
        position = len(encoder.out.bits) if check else 0
        self.trace.append((kind, ctx, bins, position))
        self.ops.append(bin_op(kind, ctx, grp, bins, wait or check, gap, check, position))

    def segment(self, encoder, states, grp, count):
        rng = self.rng
        contexts = GROUP_CONTEXTS[grp]
        ctx = rng.choice(contexts)
        for _ in range(count):
            choice = rng.random()
            if choice < 0.7:
                if rng.random() < 0.4:
                    ctx = rng.choice(contexts)
                self.emit_bin(encoder, states, DECISION, ctx, grp)
            elif choice < 0.8:
                self.emit_bin(encoder, states, BYPASS)
            elif choice < 0.95:
                self.emit_bin(encoder, states, BYPASS2)
            else:
                self.emit_bin(encoder, states, TERMINATE, value=0)

    def next_group(self, history):
        rng = self.rng
        if len(history) >= 2 and rng.random() < 0.35:
            return history[-2]
        if rng.random() < 0.15:
            return history[-1]
        return rng.randrange(7)

    def slice(self, table):
        rng = self.rng
        qp = rng.randint(0, 51)
        states = [init_state(m, n, qp) for m, n in table]
        writer = BitWriter()
        encoder = Encoder(writer)
        slice_op = len(self.ops)
        self.ops.append(0)
        wait_init = rng.random() < 0.5
        self.ops.append(pack(OP_CTX_INIT, [(qp, 0, 6), (int(wait_init), 8, 1)]))
        if not wait_init and rng.random() < 0.3:
            # The same words again, written while initialization reads the table.
            self.ops.append(pack(OP_TABLE, [(len(self.tables) - 1, 0, 8), (rng.randint(1, 40), 8, 8)]))
        # Half of the slices open on the last context of the previous slice, whose
        # state the new initialization replaced.
        carry = self.last_decision if rng.random() < 0.5 else None
        history = [carry[1] if carry else rng.randrange(7)]
        if rng.random() < 0.7:
            self.ops.append(pack(OP_HINT, [(history[0], 0, 3)]))
        self.ops.append(pack(OP_ENG_INIT, []))
        emitted = 0
        if carry:
            self.emit_bin(encoder, states, DECISION, carry[0], carry[1])
            emitted = 1
        while emitted < self.length:
            grp = history[-1]
            count = rng.randint(1, 24)
            following = self.next_group(history)
            hint_at = rng.randint(0, count)
            hint_kind = rng.random()
            first = rng.randint(1, count) if count > 1 else 1
            self.segment(encoder, states, grp, first)
            if hint_kind < 0.6:
                self.ops.append(pack(OP_HINT, [(following, 0, 3)]))
            elif hint_kind < 0.7 and not self.dependent:
                self.ops.append(pack(OP_HINT, [(rng.randrange(7), 0, 3)]))
            self.segment(encoder, states, grp, count - first)
            emitted += count
            history.append(following)
            if rng.random() < 0.04:
                self.pcm(encoder, writer)
        self.emit_bin(encoder, states, TERMINATE, value=1)
        writer.align_zero()
        data = writer.to_bytes()
        self.ops[slice_op] = pack(OP_SLICE, [(len(data), 32, 28), (len(self.stream), 0, 32)])
        if rng.random() < 0.15:
            self.reset_within(slice_op + 2)
        self.ops.append(pack(OP_SLICE_END, []))
        self.check_decode(data, table, qp)
        self.stream += data
        self.counts['slices'] += 1

    def reset_within(self, first):
        # A core reset cuts the slice at a random point with requests in flight. Half of
        # the resets are followed at once by a table load, whose first write lands in
        # the first cycle after the reset.
        cut = self.rng.randint(first, len(self.ops))
        del self.ops[cut:]
        reload = self.rng.random() < 0.5
        self.ops.append(pack(OP_RESET, [(int(reload), 0, 1)]))
        if reload:
            self.new_table()
        self.counts['resets'] += 1
        return reload

    def pcm(self, encoder, writer):
        rng = self.rng
        self.emit_bin(encoder, None, TERMINATE, value=1)
        writer.align_zero()
        count = rng.randint(1, 24)
        for _ in range(count):
            byte = rng.randrange(256)
            for bit in range(7, -1, -1):
                writer.put((byte >> bit) & 1)
        encoder.start()
        self.trace.append(('pcm', count, 0, 0))
        self.ops.append(pack(OP_PCM, [(count, 0, 16)]))
        self.ops.append(pack(OP_ENG_INIT, []))
        self.counts['pcm'] += 1

    def check_decode(self, data, table, qp):
        states = [init_state(m, n, qp) for m, n in table]
        decoder = Decoder(data)
        decoder.start()
        for kind, ctx, bins, position in self.trace:
            if kind == 'pcm':
                decoder.position = (decoder.position + 7) // 8 * 8 + 8 * ctx
                decoder.start()
            elif kind == DECISION:
                assert decoder.decision(states[ctx]) == bins
            elif kind == BYPASS:
                assert decoder.bypass() == bins
            elif kind == BYPASS2:
                assert (decoder.bypass() << 1 | decoder.bypass()) == bins
            else:
                assert decoder.terminate() == bins
                assert not bins or decoder.position == position
        assert (decoder.position + 7) // 8 == len(data)
        self.trace = []

    def build(self):
        self.new_table()
        for index in range(self.slices):
            if index and self.rng.random() < 0.2:
                self.new_table()
            self.slice(self.tables[-1])
        self.ops.append(pack(OP_END, []))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--slices', type=int, default=6)
    parser.add_argument('--bins', type=int, default=600)
    parser.add_argument('--dependent', action='store_true', help='every request waits for the previous response')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    scenario = Scenario(args.seed, args.slices, args.bins, args.dependent)
    scenario.build()
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, 'ops.hex'), 'w') as handle:
        handle.writelines('%016x\n' % word for word in scenario.ops)
    with open(os.path.join(args.out, 'stream.hex'), 'w') as handle:
        handle.writelines('%02x\n' % byte for byte in scenario.stream)
    with open(os.path.join(args.out, 'table.hex'), 'w') as handle:
        for table in scenario.tables:
            for word in range(256):
                value = 0
                for k in range(4):
                    m, n = table[4 * word + k]
                    value |= ((m & 0xFF) << 8 | (n & 0xFF)) << (16 * k)
                handle.write('%016x\n' % value)
    print('seed %d: %s, %d bytes, %d tables' % (args.seed, ' '.join('%s %d' % item for item in scenario.counts.items()),
                                                len(scenario.stream), len(scenario.tables)))


if __name__ == '__main__':
    main()
