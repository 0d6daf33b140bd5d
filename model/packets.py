TYPE_PICTURE = 0x01
TYPE_SLICE = 0x02
TYPE_TABLE = 0x03
TYPE_SCALING = 0x04
TYPE_BIST = 0x05
TYPE_STATUS = 0x06

PACKET_TYPES = (TYPE_PICTURE, TYPE_SLICE, TYPE_TABLE, TYPE_SCALING, TYPE_BIST, TYPE_STATUS)

SLICE_MARKER = 0xA5
SLICE_FIELD_BYTES = 9
TABLE_BYTES = 2048  # one m and one n byte for each of 1024 contexts
SCALING_BYTES = 112


# EMULATION PREVENTION

def escape(payload):
    """Insert 0x03 after two zero bytes before 00..03, and after a trailing 00 00."""
    out = bytearray()
    zeros = 0
    for byte in payload:
        if zeros >= 2 and byte <= 3:
            out.append(3)
            zeros = 0
        out.append(byte)
        zeros = zeros + 1 if byte == 0 else 0
    if zeros >= 2:
        out.append(3)
    return bytes(out)


def unescape(data, check_after_escape=True):
    """Remove emulation prevention from one payload.

    Returns (bytes, error). On an error (00 00 00, 00 00 01, 00 00 02, or
    00 00 03 followed by a byte above 3 when check_after_escape is set) the
    bytes before the offending byte are returned and error is True.
    """
    out = bytearray()
    zeros = 0
    after_escape = False
    for byte in data:
        if after_escape and check_after_escape and byte > 3:
            return bytes(out), True
        after_escape = False
        if zeros >= 2:
            if byte == 3:
                zeros = 0
                after_escape = True
                continue
            if byte <= 2:
                return bytes(out), True
        out.append(byte)
        zeros = zeros + 1 if byte == 0 else 0
    return bytes(out), False


# PACKETS

def words_from_bytes(data):
    """Big-endian 32-bit words, the last one padded with zero bytes."""
    padded = bytes(data) + bytes(-len(data) % 4)
    return [int.from_bytes(padded[index:index + 4], "big") for index in range(0, len(padded), 4)]


def bytes_from_words(words):
    return b"".join(word.to_bytes(4, "big") for word in words)


def header(packet_type, length):
    """H0 and H1 of a packet with LEN = length."""
    return [0x00000100 | packet_type, ((~packet_type & 0xFF) << 24) | (length & 0xFFFFFF)]


def raw_packet(packet_type, escaped, length=None):
    """A packet from already escaped payload bytes; length overrides LEN."""
    return header(packet_type, len(escaped) if length is None else length) + words_from_bytes(escaped)


def packet(packet_type, payload):
    """A packet with the payload escaped."""
    return raw_packet(packet_type, escape(payload))


def picture_packet(width_mbs, height_mbs, depth_luma, depth_chroma):
    return packet(TYPE_PICTURE, bytes([width_mbs & 0xFF, height_mbs & 0xFF, depth_luma & 0xFF, depth_chroma & 0xFF]))


def slice_fields(first_mb, end_mb, slice_qp, cb_offset, cr_offset, transform_8x8, flags=None, marker=SLICE_MARKER):
    if flags is None:
        flags = 1 if transform_8x8 else 0
    return bytes([first_mb >> 8 & 0xFF, first_mb & 0xFF, end_mb >> 8 & 0xFF, end_mb & 0xFF,
                  slice_qp & 0xFF, cb_offset & 0xFF, cr_offset & 0xFF, flags & 0xFF, marker])


def slice_packet(first_mb, end_mb, slice_qp, cb_offset, cr_offset, transform_8x8, slice_data, **field_options):
    """Slice packet: the nine fields and the slice_data() bytes, escaped together."""
    fields = slice_fields(first_mb, end_mb, slice_qp, cb_offset, cr_offset, transform_8x8, **field_options)
    return packet(TYPE_SLICE, fields + bytes(slice_data))


def table_packet(table):
    """Context table load: m then n, signed bytes, for ctxIdx 0 to 1023."""
    payload = bytearray()
    for m, n in table:
        payload += bytes([m & 0xFF, n & 0xFF])
    return packet(TYPE_TABLE, payload)


def scaling_packet(luma4x4, cb4x4, cr4x4, luma8x8):
    """Scaling list load; every list is given in zig-zag scan order."""
    return packet(TYPE_SCALING, bytes(list(luma4x4) + list(cb4x4) + list(cr4x4) + list(luma8x8)))


def bist_packet():
    return header(TYPE_BIST, 0)


def status_packet(activity=False):
    if activity:
        return packet(TYPE_STATUS, bytes([1]))
    return header(TYPE_STATUS, 0)


# TEST CASE FILES

NOT_COMPARED = 1 << 67


def format_output(word):
    """17 hex digits: {2'b00, out_status, out_last, out_data}, plus the not-compared flag."""
    return "%017x" % word


def output_word(data, status=0, last=0, compared=True):
    word = (status << 65) | (last << 64) | (data & ((1 << 64) - 1))
    return word if compared else word | NOT_COMPARED


def write_words(path, words):
    with open(path, "w") as handle:
        for word in words:
            handle.write("%08x\n" % word)


def write_outputs(path, words):
    with open(path, "w") as handle:
        for word in words:
            handle.write(format_output(word) + "\n")


def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                values.append(int(text, 16))
    return values
