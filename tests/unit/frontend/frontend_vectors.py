#!/usr/bin/env python3
"""Packet streams for the stream front-end unit bench, with the results the front end must give.

The reference follows the Galah-CABAC interface, sections "Stream packets", "Framing errors" and
"Packet order". It is untimed and lists in order what the front end must do.
"""

import argparse
import pathlib
import random

TYPE_CONFIG = 0x01
TYPE_SLICE = 0x02
TYPE_TABLE = 0x03
TYPE_SCALING = 0x04
TYPE_BIST = 0x05
TYPE_STATUS = 0x06

TABLE_BYTES = 2048            # m and n for 1024 contexts
SCALING_BYTES = 112

# Error counters kept by the bench, in this order.
ERRORS = ("header", "payload", "field", "config", "noconfig", "table")

# Frame zig-zag scans: raster index (4 * y + x, or 8 * y + x) of each scan position.
ZIGZAG_4X4 = (0, 1, 4, 8, 5, 2, 3, 6, 9, 12, 13, 10, 7, 11, 14, 15)
ZIGZAG_8X8 = (
    0, 1, 8, 16, 9, 2, 3, 10, 17, 24, 32, 25, 18, 11, 4, 5,
    12, 19, 26, 33, 40, 48, 41, 34, 27, 20, 13, 6, 7, 14, 21, 28,
    35, 42, 49, 56, 57, 50, 43, 36, 29, 22, 15, 23, 30, 37, 44, 51,
    58, 59, 52, 45, 38, 31, 39, 46, 53, 60, 61, 54, 47, 55, 62, 63,
)


# EMULATION PREVENTION

def escape(data):
    """Insert emulation-prevention bytes as a sender does."""
    out = []
    zeros = 0
    for value in data:
        if zeros == 2 and value <= 3:
            out.append(3)
            zeros = 0
        out.append(value)
        zeros = zeros + 1 if value == 0 else 0
    if zeros >= 2:
        out.append(3)
    return out


def unescape(raw):
    """Return the payload bytes before the first error, and whether there was an error."""
    out = []
    zeros = 0
    after_prevention = False
    for value in raw:
        if zeros == 2 and value == 3:
            zeros = 0
            after_prevention = True
            continue
        if (zeros == 2 and value < 3) or (after_prevention and value > 3):
            return out, True
        out.append(value)
        zeros = min(zeros + 1, 2) if value == 0 else 0
        after_prevention = False
    return out, False


def signed(value):
    return value - 256 if value >= 128 else value


# REFERENCE

class Reference:
    """Untimed behaviour of the front end over a word stream."""

    def __init__(self):
        self.errors = dict.fromkeys(ERRORS, 0)
        self.flushes = 0
        self.bists = 0
        self.slices = []
        self.table_writes = []
        self.checkpoints = []
        self.reset()

    def reset(self):
        self.config = None
        self.table_valid = False
        self.scale4x4 = [16] * 48
        self.scale8x8 = [16] * 64

    def error(self, name):
        self.errors[name] += 1

    def run(self, words, rng):
        index = 0
        searching = True
        while index < len(words):
            word = words[index]
            index += 1
            start = (word >> 8) == 1
            kind = word & 0xFF
            known = TYPE_CONFIG <= kind <= TYPE_STATUS
            if searching:
                if not start:
                    continue
                if not known:
                    self.error("header")
                    continue
                searching = False
            elif not (start and known):
                self.error("header")
                searching = True
                continue
            if index >= len(words):
                return
            second = words[index]
            if (second >> 24) != (~kind & 0xFF):
                self.error("header")
                searching = True
                continue
            index += 1
            length = second & 0xFFFFFF
            raw = []
            truncated = False
            complete = True
            while len(raw) < length:
                if index >= len(words):
                    complete = False
                    break
                word = words[index]
                if (word >> 8) == 1:
                    truncated = True
                    break
                index += 1
                raw += list(word.to_bytes(4, "big"))[:length - len(raw)]
            self.packet(kind, raw, truncated, complete, rng)
            if not complete:
                return

    def packet(self, kind, raw, truncated, complete, rng):
        if kind == TYPE_SLICE and self.config is None:
            self.error("noconfig")
        data, bad = unescape(raw)
        if bad:
            self.error("payload")
        if truncated:
            self.error("payload")
        failed = bad or truncated
        if kind == TYPE_TABLE:
            self.table_valid = False
            for word in range(min(len(data) // 8, TABLE_BYTES // 8)):
                chunk = data[8 * word:8 * word + 8]
                value = 0
                for context in range(4):
                    value |= (chunk[2 * context] << 8 | chunk[2 * context + 1]) << (16 * context)
                self.table_writes.append((word, value))
        if not complete:
            return
        if kind == TYPE_SLICE:
            self.slice(data, failed, rng)
        elif kind == TYPE_CONFIG:
            self.flushes += 1
            ok = (not failed and len(data) == 4 and 1 <= data[0] <= 240 and 1 <= data[1] <= 135
                  and 8 <= data[2] <= 10 and 8 <= data[3] <= 10)
            if ok:
                self.config = tuple(data)
            elif not failed:
                self.error("config")
        elif kind == TYPE_TABLE:
            if not failed and len(data) == TABLE_BYTES:
                self.table_valid = True
            else:
                self.error("table")
        elif kind == TYPE_SCALING:
            if not failed and len(data) == SCALING_BYTES and 0 not in data:
                for position in range(16):
                    for index in range(3):
                        self.scale4x4[16 * index + ZIGZAG_4X4[position]] = data[16 * index + position]
                for position in range(64):
                    self.scale8x8[ZIGZAG_8X8[position]] = data[48 + position]
            else:
                self.error("table")
        elif kind == TYPE_BIST:
            self.flushes += 1
            self.bists += 1
            self.table_valid = False
        elif kind == TYPE_STATUS:
            self.checkpoint(1 if not failed and data == [1] else 0)

    def slice(self, data, failed, rng):
        if self.config is None:
            return
        if len(data) < 9:
            self.error("field")
            return
        first = data[0] << 8 | data[1]
        end = data[2] << 8 | data[3]
        qp, cb, cr = signed(data[4]), signed(data[5]), signed(data[6])
        flags, marker = data[7], data[8]
        width, height, depth_luma, _ = self.config
        ok = (first < end <= width * height and -6 * (depth_luma - 8) <= qp <= 51
              and -12 <= cb <= 12 and -12 <= cr <= 12 and flags <= 1 and marker == 0xA5)
        if not ok:
            self.error("field")
            return
        body = data[9:]
        bits = 8 * len(body)
        choice = rng.random()
        if choice < 0.55:
            read = bits
        elif choice < 0.8:
            read = rng.randrange(0, bits + 1)
        else:
            read = bits + rng.randrange(1, 40)
        self.slices.append((first, end, qp & 0x7F, cb & 0x1F, cr & 0x1F, flags & 1, read, body))

    def checkpoint(self, kind):
        self.checkpoints.append((kind, [self.errors[name] for name in ERRORS], self.flushes, self.bists,
                                 self.config, self.table_valid, list(self.scale4x4), list(self.scale8x8)))


# STREAM GENERATION

def packet_words(kind, payload, length=None, second_top=None):
    length = len(payload) if length is None else length
    top = (~kind & 0xFF) if second_top is None else second_top
    words = [0x00000100 | kind, top << 24 | length]
    padded = payload + [0] * (-len(payload) % 4)
    for offset in range(0, len(padded), 4):
        words.append(int.from_bytes(bytes(padded[offset:offset + 4]), "big"))
    return words


def random_bytes(rng, count, zero_share=0.3):
    return [0 if rng.random() < zero_share else rng.randrange(1, 256) for _ in range(count)]


class Generator:
    def __init__(self, rng):
        self.rng = rng
        self.config = None

    def config_packet(self):
        rng = self.rng
        if rng.random() < 0.75:
            width = rng.choice([1, 2, 3, 8, 120, 240])
            height = rng.choice([1, 2, 5, 68, 135])
            data = [width, height, rng.randrange(8, 11), rng.randrange(8, 11)]
            self.config = data
        else:
            data = rng.choice([[0, 4, 8, 8], [241, 4, 8, 8], [3, 136, 8, 8], [3, 3, 7, 8],
                               [3, 3, 8, 11], [3, 3, 8], [3, 3, 8, 8, 8], [2, 0, 0, 8]])
        return packet_words(TYPE_CONFIG, escape(data))

    def slice_packet(self):
        rng = self.rng
        width, height, depth = (self.config[0], self.config[1], self.config[2]) if self.config else (4, 4, 8)
        count = width * height
        first = rng.randrange(0, count)
        end = rng.randrange(first + 1, count + 1)
        qp = rng.randrange(-6 * (depth - 8), 52)
        fields = [first >> 8, first & 0xFF, end >> 8, end & 0xFF, qp & 0xFF,
                  rng.randrange(-12, 13) & 0xFF, rng.randrange(-12, 13) & 0xFF, rng.randrange(2), 0xA5]
        if rng.random() < 0.2:
            position = rng.randrange(9)
            fields[position] = rng.choice({0: [0xFF], 1: [0xFF], 2: [0], 3: [0],
                                           4: [52, 0x80, 0xF0], 5: [13, 0xF3], 6: [13, 0xF3],
                                           7: [2, 0x80], 8: [0xA4, 0]}[position])
        body = random_bytes(rng, rng.choice([0, 1, 2, 5, 13, 40, 120]), zero_share=rng.choice([0.05, 0.4, 0.8]))
        payload = fields + body
        if rng.random() < 0.05:
            payload = payload[:rng.randrange(9)]
        return packet_words(TYPE_SLICE, escape(payload))

    def table_packet(self):
        rng = self.rng
        size = TABLE_BYTES if rng.random() < 0.7 else rng.choice([TABLE_BYTES - 1, TABLE_BYTES - 2,
                                                                  TABLE_BYTES + 2, TABLE_BYTES + 9, 100])
        return packet_words(TYPE_TABLE, escape(random_bytes(rng, size, zero_share=0.3)))

    def scaling_packet(self):
        rng = self.rng
        data = [rng.randrange(1, 256) for _ in range(SCALING_BYTES)]
        choice = rng.random()
        if choice < 0.15:
            data[rng.randrange(SCALING_BYTES)] = 0
        elif choice < 0.25:
            data = data[:rng.choice([110, 111])]
        elif choice < 0.3:
            data += [5, 6]
        return packet_words(TYPE_SCALING, escape(data))

    def bist_packet(self):
        payload = [] if self.rng.random() < 0.85 else [1]
        return packet_words(TYPE_BIST, payload)

    def status_packet(self):
        rng = self.rng
        payload = rng.choice([[], [], [0], [1], [2], [0, 0, 3, 0]] if rng.random() < 0.2 else [[], [0], [1]])
        return packet_words(TYPE_STATUS, payload)

    def damage(self, words):
        """Apply one framing or payload fault to a packet."""
        rng = self.rng
        choice = rng.randrange(8)
        if choice == 6:
            return [words[0]] + words[2:]
        if choice == 7:
            return [words[0]] + words
        if choice == 0:
            return [0x00000100 | rng.choice([0x00, 0x07, 0xFF])] + words[1:]
        if choice == 1:
            return [words[0], (words[1] ^ 0x01000000)] + words[2:]
        if choice == 2 and len(words) > 3:
            return words[:rng.randrange(2, len(words))]
        if choice == 3 and len(words) > 3:
            length = words[1] & 0xFFFFFF
            shorter = max(0, length - 4)
            return [words[0], (words[1] & 0xFF000000) | shorter] + words[2:]
        if choice == 4:
            length = words[1] & 0xFFFFFF
            return [words[0], (words[1] & 0xFF000000) | (length + 4)] + words[2:]
        if len(words) > 2:
            payload = []
            for word in words[2:]:
                payload += list(word.to_bytes(4, "big"))
            length = words[1] & 0xFFFFFF
            payload = payload[:length]
            position = rng.randrange(len(payload) + 1)
            payload[position:position] = rng.choice([[0, 0, 0], [0, 0, 1], [0, 0, 2], [0, 0, 3, 4], [0, 0, 3, 9]])
            kind = words[0] & 0xFF
            return packet_words(kind, payload)
        return words

    def stream(self, packets, with_table=True):
        rng = self.rng
        words = []
        if with_table:
            words += self.table_packet()
        for _ in range(packets):
            choice = rng.random()
            if choice < 0.12:
                packet = self.config_packet()
            elif choice < 0.55:
                packet = self.slice_packet()
            elif choice < 0.6:
                packet = self.table_packet() if rng.random() < 0.3 else self.scaling_packet()
            elif choice < 0.7:
                packet = self.scaling_packet()
            elif choice < 0.74:
                packet = self.bist_packet()
            else:
                packet = self.status_packet()
            if rng.random() < 0.12:
                packet = self.damage(packet)
            if rng.random() < 0.05:
                packet = [rng.randrange(1 << 32) & 0xFFFEFFFF for _ in range(rng.randrange(1, 4))] + packet
            words += packet
        words += packet_words(TYPE_STATUS, [])
        return words


# OUTPUT FILES

def write_expected(folder, reference, words):
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "stream.hex").write_text("".join(f"{word:08x}\n" for word in words))
    lines = [f"{len(reference.slices):x}"]
    for first, end, qp, cb, cr, t8x8, read, body in reference.slices:
        lines.append(f"{first:x} {end:x} {qp:x} {cb:x} {cr:x} {t8x8:x} {read:x} {len(body):x}")
        lines.append(" ".join(f"{value:02x}" for value in body))
    (folder / "slices.txt").write_text("\n".join(lines) + "\n")
    lines = [f"{len(reference.table_writes):x}"]
    lines += [f"{address:x} {value:016x}" for address, value in reference.table_writes]
    (folder / "table.txt").write_text("\n".join(lines) + "\n")
    lines = [f"{len(reference.checkpoints):x}"]
    for kind, errors, flushes, bists, config, table_valid, scale4x4, scale8x8 in reference.checkpoints:
        config = config or (0, 0, 8, 8)
        lists4 = "".join(f"{value:02x}" for value in reversed(scale4x4))
        lists8 = "".join(f"{value:02x}" for value in reversed(scale8x8))
        lines.append(" ".join(f"{value:x}" for value in
                              [kind, *errors, flushes, bists, int(config[0] != 0), *config,
                               int(table_valid)]) + f" {lists4} {lists8}")
    (folder / "checkpoints.txt").write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--packets", type=int, default=150)
    parser.add_argument("--reset", action="store_true",
                        help="cut the stream in a table payload, where the bench resets the front end")
    parser.add_argument("--stream", type=pathlib.Path, help="take the words from a .in.hex file")
    parser.add_argument("output", type=pathlib.Path)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    generator = Generator(rng)
    reference = Reference()
    reset_word = None
    if args.stream:
        words = [int(line, 16) for line in args.stream.read_text().split()]
        reference.run(words, rng)
    elif args.reset:
        words = generator.stream(args.packets)
        table = generator.table_packet()
        cut = rng.randrange(3, len(table) - 1)
        words += table[:cut]
        reset_word = len(words)
        reference.run(words, rng)
        tail = table[cut:]
        generator.config = None
        after = [0x12345678] + generator.slice_packet() + packet_words(TYPE_STATUS, [])
        after += generator.config_packet() + generator.stream(args.packets // 2, with_table=False)
        reference.reset()
        reference.run(tail + after, rng)
        words += tail + after
    else:
        words = generator.stream(args.packets)
        reference.run(words, rng)
    write_expected(args.output, reference, words)
    (args.output / "reset_word.txt").write_text(f"{reset_word if reset_word is not None else 0:x}\n")
    print(f"{len(words)} words, {len(reference.slices)} slices, {len(reference.table_writes)} table writes, "
          f"{len(reference.checkpoints)} status answers, errors {reference.errors}")


if __name__ == "__main__":
    main()
