from dataclasses import dataclass

from packets import (
    NOT_COMPARED, PACKET_TYPES, SCALING_BYTES, SLICE_FIELD_BYTES, SLICE_MARKER, TABLE_BYTES, TYPE_BIST,
    TYPE_PICTURE, TYPE_SCALING, TYPE_SLICE, TYPE_STATUS, TYPE_TABLE, bytes_from_words, unescape,
)
from parse import parse_slice, saturate_levels
from recon import (
    MacroblockRecord, Picture, ScalingLists, concealed_record, macroblock_words, reconstruct,
)

# STATUS BITS

ERROR_HEADER = 16
ERROR_PAYLOAD = 17
ERROR_FIELD = 18
ERROR_DECODE = 19
ERROR_SATURATE = 20
ERROR_CONFIG = 21
ERROR_NO_CONFIG = 22
ERROR_TABLE = 23

START_CODE = 0x000001


@dataclass
class OutputNote:
    """What one expected output word is; mb and block are None for status and activity words.

    width is the picture width in MBs, which places the samples.
    """

    kind: str
    picture: int = 0
    mb: int = None
    plane: str = ""
    block: int = None
    row: int = None
    width: int = 0


def _signed8(value):
    return value - 256 if value & 0x80 else value


class BlockModel:
    """Reference model of the block: in_data words in, expected output words out.

    It keeps the configuration, the context table macro, the status
    collector and the current picture across calls to run(); core_reset()
    returns to the reset defaults and keeps the table contents, as the block
    does. notes[i] tells what outputs[i] is.
    """

    def __init__(self, table=None, check_after_escape=True):
        self.check_after_escape = check_after_escape
        self.table = list(table) if table is not None else None
        self.outputs = []
        self.notes = []
        self.decoded = []
        self.nonconforming = []
        self.pictures = 0
        self.concealed_total = 0
        self.slice_results = []
        self.core_reset()

    def core_reset(self):
        """Core reset: defaults everywhere except the context table macro."""
        self.config_valid = 0
        self.width = 0
        self.height = 0
        self.depth_luma = 8
        self.depth_chroma = 8
        self.scaling = ScalingLists()
        self.table_valid = 0
        self.errors = 0
        self.concealed_count = 0
        self.bist_done = 0
        self.bist_fail = 0
        self.position = 0
        self.picture = None
        self.searching = True

    # OUTPUT

    def _emit(self, word, note):
        self.outputs.append(word)
        self.notes.append(note)

    def _flag(self, bit):
        self.errors |= 1 << bit

    def status_word(self):
        word = self.bist_fail & 0x3FF
        word |= self.bist_done << 10
        word |= self.table_valid << 11
        word |= self.config_valid << 12
        word |= self.errors & 0xFF0000
        word |= (self.width & 0xFF) << 24
        word |= (self.height & 0xFF) << 32
        word |= ((self.depth_luma - 8) & 3) << 40
        word |= ((self.depth_chroma - 8) & 3) << 42
        word |= min(self.concealed_count, 0xFFFF) << 48
        return word

    # PICTURE AND MB OUTPUT

    def _mb_count(self):
        return self.width * self.height

    def _start_mb(self):
        if self.position == 0 or self.picture is None:
            self.picture = Picture(self.width, self.height, self.depth_luma, self.depth_chroma)

    def _finish_mb(self, address):
        last = address == self._mb_count() - 1
        words = macroblock_words(self.picture, address)
        for index, data in enumerate(words):
            plane = "luma" if index < 64 else "cb" if index < 96 else "cr"
            block = index // 4 if index < 64 else (index - 64) // 4 % 8
            note = OutputNote("sample", self.pictures, address, plane, block, index % 4, self.width)
            self._emit(int(last and index == 127) << 64 | data, note)
        self.position = address + 1
        if last:
            self.pictures += 1
            self.position = 0

    def _conceal(self, address):
        self._start_mb()
        reconstruct(self.picture, concealed_record(self.picture, address), self.scaling)
        self.concealed_count += 1
        self.concealed_total += 1
        self._finish_mb(address)

    def complete_picture(self):
        """Conceal the rest of an incomplete picture (before a configuration or BIST)."""
        if self.config_valid and self.position != 0:
            while self.position != 0:
                self._conceal(self.position)

    # PACKETS

    def run(self, words):
        """Consume in_data words; returns the output words produced by them."""
        first_output = len(self.outputs)
        index = 0
        count = len(words)
        while index < count:
            word = words[index]
            if self.searching:
                if word >> 8 != START_CODE:
                    index += 1
                    continue
                self.searching = False
            packet_type = word & 0xFF
            if word >> 8 != START_CODE or packet_type not in PACKET_TYPES:
                self._flag(ERROR_HEADER)
                self.searching = True
                index += 1
                continue
            if index + 1 >= count:
                break
            second = words[index + 1]
            if second >> 24 != (~packet_type & 0xFF):
                self._flag(ERROR_HEADER)
                self.searching = True
                index += 1
                continue
            length = second & 0xFFFFFF
            payload_words = []
            cursor = index + 2
            truncated = False
            while len(payload_words) < (length + 3) // 4 and cursor < count:
                if words[cursor] >> 8 == START_CODE:
                    truncated = True
                    break
                payload_words.append(words[cursor])
                cursor += 1
            if not truncated and len(payload_words) < (length + 3) // 4:
                break
            index = cursor
            raw = bytes_from_words(payload_words)[:length]
            self._packet(packet_type, raw, truncated)
        return self.outputs[first_output:]

    def _packet(self, packet_type, raw, truncated):
        # A payload cut by a start code or an escape error ends at its last good byte. A slice
        # decodes as far as those bytes reach and fails only if it needs more, so its outcome
        # does not depend on when the front end sees the cut. A configuration or scaling list
        # is then not applied, and a table load keeps only the words written before the cut.
        payload, escape_error = unescape(raw, self.check_after_escape)
        payload_error = escape_error or truncated
        if payload_error:
            self._flag(ERROR_PAYLOAD)

        if packet_type == TYPE_PICTURE:
            self.complete_picture()
            if payload_error:
                return
            if (len(payload) != 4 or not 1 <= payload[0] <= 240 or not 1 <= payload[1] <= 135
                    or not 8 <= payload[2] <= 10 or not 8 <= payload[3] <= 10):
                self._flag(ERROR_CONFIG)
                return
            self.config_valid = 1
            self.width, self.height, self.depth_luma, self.depth_chroma = payload
            self.picture = None
        elif packet_type == TYPE_SLICE:
            self._slice(payload)
        elif packet_type == TYPE_TABLE:
            self._table(payload, payload_error)
        elif packet_type == TYPE_SCALING:
            weights = list(payload)
            if payload_error or len(weights) != SCALING_BYTES or 0 in weights:
                self._flag(ERROR_TABLE)
                return
            self.scaling = ScalingLists(tuple(weights[0:16]), tuple(weights[16:32]), tuple(weights[32:48]),
                                        tuple(weights[48:112]))
        elif packet_type == TYPE_BIST:
            self.complete_picture()
            self.table = [(0, 0)] * 1024
            self.table_valid = 0
            self.bist_done = 1
            self.bist_fail = 0
        elif packet_type == TYPE_STATUS:
            if payload == b"\x01" and not payload_error:
                self._emit(NOT_COMPARED | 1 << 65, OutputNote("activity", self.pictures))
            else:
                self._emit(1 << 65 | self.status_word(), OutputNote("status", self.pictures))
                self.errors = 0
                self.concealed_count = 0

    def _table(self, payload, payload_error):
        if self.table is None:
            self.table = [None] * 1024
        for word in range(min(len(payload), TABLE_BYTES) // 8):
            for lane in range(4):
                offset = 8 * word + 2 * lane
                self.table[4 * word + lane] = (_signed8(payload[offset]), _signed8(payload[offset + 1]))
        if payload_error or len(payload) != TABLE_BYTES:
            self._flag(ERROR_TABLE)
            self.table_valid = 0
        else:
            self.table_valid = 1

    def _slice(self, payload):
        if not self.config_valid:
            self._flag(ERROR_NO_CONFIG)
            return
        if len(payload) < SLICE_FIELD_BYTES:
            self._flag(ERROR_FIELD)
            return
        first_mb = payload[0] << 8 | payload[1]
        end_mb = payload[2] << 8 | payload[3]
        slice_qp = _signed8(payload[4])
        cb_offset = _signed8(payload[5])
        cr_offset = _signed8(payload[6])
        flags = payload[7]
        offset_luma = 6 * (self.depth_luma - 8)
        if (first_mb >= end_mb or end_mb > self._mb_count() or not -offset_luma <= slice_qp <= 51
                or not -12 <= cb_offset <= 12 or not -12 <= cr_offset <= 12 or flags & 0xFE
                or payload[8] != SLICE_MARKER):
            self._flag(ERROR_FIELD)
            return

        # gaps and picture starts
        if first_mb < self.position:
            while self.position != 0:
                self._conceal(self.position)
        while self.position < first_mb:
            self._conceal(self.position)

        if self.table is None or None in self.table:
            raise ValueError("slice decoded before any context table was loaded")
        result = parse_slice(payload[SLICE_FIELD_BYTES:], first_mb, end_mb, self.width, self.height, slice_qp,
                             cb_offset, cr_offset, flags & 1, self.table, self.depth_luma, self.depth_chroma)
        for parsed in result.mbs:
            self._start_mb()
            levels, saturated = saturate_levels(parsed.syntax)
            if saturated:
                self._flag(ERROR_SATURATE)
            syntax = parsed.syntax
            levels.pcm_luma = syntax.pcm_luma
            levels.pcm_chroma = syntax.pcm_chroma
            record = MacroblockRecord(
                address=parsed.address, kind=syntax.mb_type, transform_8x8=syntax.transform_8x8,
                modes=parsed.modes, pred16=syntax.pred16, chroma_mode=syntax.chroma_mode,
                qp_y_prime=parsed.qp_y_prime, qp_cb_prime=parsed.qp_cb_prime, qp_cr_prime=parsed.qp_cr_prime,
                avail_left=parsed.avail_left, avail_top=parsed.avail_top, avail_topleft=parsed.avail_topleft,
                avail_topright=parsed.avail_topright, levels=levels)
            if not reconstruct(self.picture, record, self.scaling) or saturated:
                self.nonconforming.append((self.pictures, parsed.address))
            self.decoded.append((self.pictures, parsed))
            self._finish_mb(parsed.address)
        if result.error_address is not None:
            self._flag(ERROR_DECODE)
            for address in range(result.error_address, end_mb):
                self._conceal(address)
        self.slice_results.append(result)


def expected_outputs(words, table=None):
    """Expected output words of a fresh block (after reset) for a word stream."""
    model = BlockModel(table)
    model.run(words)
    return model.outputs, model.notes, model
