#!/usr/bin/env python3

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from packets import NOT_COMPARED, format_output, read_hex  # noqa: E402
from stream import BlockModel  # noqa: E402
from tables import chroma4x4_position, luma4x4_position  # noqa: E402

STATUS_FIELDS = ((16, "header"), (17, "payload"), (18, "field"), (19, "decode"), (20, "saturated"),
                 (21, "config"), (22, "no-config"), (23, "table"))


def describe_status(data):
    errors = [name for bit, name in STATUS_FIELDS if data >> bit & 1]
    return ("status bist_fail=%03x bist_done=%d table_valid=%d config_valid=%d size=%dx%d depths=%d/%d "
            "concealed=%d errors=%s" % (data & 0x3FF, data >> 10 & 1, data >> 11 & 1, data >> 12 & 1,
                                        data >> 24 & 0xFF, data >> 32 & 0xFF, 8 + (data >> 40 & 3),
                                        8 + (data >> 42 & 3), data >> 48, ",".join(errors) or "none"))


def sample_origin(note):
    """Picture coordinates (in its own plane) of the first sample of a sample word."""
    x = note.mb % note.width
    y = note.mb // note.width
    if note.plane == "luma":
        block_x, block_y = luma4x4_position(note.block)
        return 16 * x + block_x, 16 * y + block_y + note.row
    block_x, block_y = chroma4x4_position(note.block)
    return 8 * x + block_x, 16 * y + block_y + note.row


def describe(note, word):
    """One line about an expected word: what it is and where its samples lie."""
    if note.kind == "activity":
        return "activity (not compared)"
    if note.kind == "status":
        return describe_status(word & ((1 << 64) - 1))
    x, y = sample_origin(note)
    return "picture %d mb %d (%d,%d) %s block %d row %d, samples x=%d..%d y=%d" % (
        note.picture, note.mb, note.mb % note.width, note.mb // note.width, note.plane, note.block, note.row,
        x, x + 3, y)


def run_model(stream_path, before_path):
    model = BlockModel()
    if before_path:
        model.run(read_hex(before_path))
        model.core_reset()
        model.outputs = []
        model.notes = []
    model.run(read_hex(stream_path))
    return model


def main():
    parser = argparse.ArgumentParser(
        description="Print the expected output of a Galah-CABAC input stream, or the first difference "
                    "between it and observed output.")
    parser.add_argument("stream", help="input words, one 8-digit hex word a line (NAME.in.hex)")
    parser.add_argument("--observed", help="observed output words in the .out.hex format, to compare")
    parser.add_argument("--after", help="stream run before a core reset (reset_a.in.hex for reset_b)")
    arguments = parser.parse_args()

    model = run_model(arguments.stream, arguments.after)
    outputs = model.outputs
    notes = model.notes

    if not arguments.observed:
        for index, (word, note) in enumerate(zip(outputs, notes)):
            print("%6d %s  %s" % (index, format_output(word), describe(note, word)))
        return 0

    observed = read_hex(arguments.observed)
    for index, expected in enumerate(outputs):
        if index >= len(observed):
            print("observed output ends after %d of %d words" % (len(observed), len(outputs)))
            return 1
        if expected & NOT_COMPARED:
            continue
        if observed[index] != expected:
            note = notes[index]
            print("first mismatch at word %d" % index)
            print("  expected %s" % format_output(expected))
            print("  observed %s" % format_output(observed[index]))
            print("  %s" % describe(note, expected))
            if note.kind == "sample":
                x, y = sample_origin(note)
                for sample in range(4):
                    want = expected >> (16 * sample) & 0xFFFF
                    seen = observed[index] >> (16 * sample) & 0xFFFF
                    if want != seen:
                        print("  %s sample x=%d y=%d: expected %d, observed %d"
                              % (note.plane, x + sample, y, want, seen))
            return 1
    if len(observed) > len(outputs):
        print("observed output has %d words beyond the expected %d" % (len(observed) - len(outputs), len(outputs)))
        return 1
    print("all %d words match" % len(outputs))
    return 0


if __name__ == "__main__":
    sys.exit(main())
