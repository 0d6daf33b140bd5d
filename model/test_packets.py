import random
import unittest

from packets import (
    TYPE_SLICE, bytes_from_words, escape, header, output_word, format_output, picture_packet, slice_fields,
    unescape, words_from_bytes,
)


class EscapeTest(unittest.TestCase):

    def test_vectors(self):
        self.assertEqual(escape(b"\x00\x00\x00"), b"\x00\x00\x03\x00")
        self.assertEqual(escape(b"\x00\x00\x01\x00\x00\x04"), b"\x00\x00\x03\x01\x00\x00\x04")
        self.assertEqual(escape(b"\x12\x00\x00"), b"\x12\x00\x00\x03")
        self.assertEqual(escape(b"\x00\x00\x00\x00"), b"\x00\x00\x03\x00\x00\x03")
        self.assertEqual(escape(b"\x00\x03\x00\x00\x03"), b"\x00\x03\x00\x00\x03\x03")

    def test_round_trip(self):
        rng = random.Random(3)
        for _ in range(200):
            data = bytes(rng.choice((0, 0, 0, 1, 2, 3, 4, 0xFF)) for _ in range(rng.randint(0, 60)))
            escaped = escape(data)
            for index in range(len(escaped) - 2):
                self.assertFalse(escaped[index] == 0 and escaped[index + 1] == 0 and escaped[index + 2] <= 2)
            self.assertEqual(unescape(escaped), (data, False))

    def test_errors(self):
        self.assertEqual(unescape(b"\x05\x00\x00\x02\x07"), (b"\x05\x00\x00", True))
        self.assertEqual(unescape(b"\x00\x00\x00"), (b"\x00\x00", True))
        self.assertEqual(unescape(b"\x00\x00\x03\x04"), (b"\x00\x00", True))
        self.assertEqual(unescape(b"\x00\x00\x03\x04", check_after_escape=False), (b"\x00\x00\x04", False))
        self.assertEqual(unescape(b"\x00\x00\x03"), (b"\x00\x00", False))

    def test_marker_keeps_leading_data(self):
        fields = slice_fields(0, 4, 3, 0, 1, 0)
        escaped = escape(fields + b"\x00\x03\x5a")
        self.assertEqual(escaped[-5:], b"\x00\xa5\x00\x03\x5a")
        self.assertEqual(unescape(escaped), (fields + b"\x00\x03\x5a", False))
        # without the marker the data's 03 would follow two zeros and be taken for an escape
        self.assertTrue(unescape(fields[:-1] + b"\x00\x03\x5a")[1])


class PacketTest(unittest.TestCase):

    def test_header_words(self):
        self.assertEqual(header(TYPE_SLICE, 0x123), [0x00000102, 0xFD000123])

    def test_big_endian_words(self):
        self.assertEqual(words_from_bytes(b"\x01\x02\x03\x04\x05"), [0x01020304, 0x05000000])
        self.assertEqual(bytes_from_words([0xA1B2C3D4]), b"\xa1\xb2\xc3\xd4")

    def test_picture_packet(self):
        self.assertEqual(picture_packet(240, 135, 10, 8), [0x00000101, 0xFE000004, 0xF0870A08])

    def test_slice_fields(self):
        fields = slice_fields(300, 301, -12, -3, 12, 1)
        self.assertEqual(fields, bytes([1, 44, 1, 45, 0xF4, 0xFD, 12, 1, 0xA5]))

    def test_output_format(self):
        self.assertEqual(format_output(output_word(0x0123, status=1)), "20000000000000123")
        self.assertEqual(format_output(output_word(0x4, last=1)), "10000000000000004")
        self.assertEqual(format_output(output_word(0, status=1, compared=False)), "a0000000000000000")


if __name__ == "__main__":
    unittest.main()
