from dataclasses import dataclass, field

from cabac import ArithmeticDecoder, BitReader, init_context_states
from intra import mode_needs
from syntax import I_NXN, I_16X16, I_PCM, Macroblock, chroma_qp_prime, next_qp, qp_delta_range
from tables import (
    CBF_CAT_OFFSET, CTX_CBF, CTX_CBP_CHROMA, CTX_CBP_LUMA, CTX_CHROMA_PRED, CTX_LAST, CTX_LAST_8X8,
    CTX_LEVEL, CTX_LEVEL_8X8, CTX_MB_TYPE, CTX_PREV_INTRA, CTX_QP_DELTA, CTX_REM_INTRA, CTX_SIG,
    CTX_SIG_8X8, CTX_TRANSFORM_8X8, LAST_CTX_INC_8X8, LEVEL_CAT_OFFSET, SIG_CAT_OFFSET, SIG_CTX_INC_8X8,
    chroma4x4_index, chroma4x4_position, luma4x4_index, luma4x4_position,
)

# Longest run of one bins in the Exp-Golomb suffix of coeff_abs_level_minus1.
# Sixteen ones reach absolute levels of 131085, past the 18-bit range of the
# Recommendation for 10-bit video, so a seventeenth one is a decoding error.
MAX_SUFFIX_ONES = 16

AC_LIMIT = 1 << 15
DC_LIMIT = 1 << 17


class DecodeError(Exception):
    """A slice decoding error (status bit 19) in the MB being parsed."""


@dataclass
class ParsedMacroblock:
    """One decoded MB: its syntax and what the parser derives for reconstruction.

    luma_cbf is by luma4x4BlkIdx (all four entries of a coded 8x8 block are
    1); chroma_cbf[c] by chroma4x4BlkIdx. qp_y is QPY, the primes include
    QpBdOffset. modes holds the Intra4x4 modes by luma4x4BlkIdx, or the
    Intra8x8 mode of block b in entries 4b to 4b+3.
    """

    address: int
    syntax: Macroblock
    qp_y: int = 0
    qp_y_prime: int = 0
    qp_cb_prime: int = 0
    qp_cr_prime: int = 0
    modes: list = field(default_factory=lambda: [2] * 16)
    avail_left: bool = False
    avail_top: bool = False
    avail_topleft: bool = False
    avail_topright: bool = False
    luma_cbf: list = field(default_factory=lambda: [0] * 16)
    luma_dc_cbf: int = 0
    chroma_dc_cbf: list = field(default_factory=lambda: [0, 0])
    chroma_cbf: list = field(default_factory=lambda: [[0] * 8, [0] * 8])
    bins_decision: int = 0
    bins_bypass: int = 0
    bins_terminate: int = 0

    @property
    def mb_type(self):
        return self.syntax.mb_type


@dataclass
class SliceResult:
    """Outcome of one slice: the MBs decoded and, on an error, where it struck.

    error_address is the first MB to conceal (it equals end_mb when the
    error leaves nothing to conceal). bits_used is the engine's bit position.
    """

    mbs: list
    error_address: int = None
    reason: str = ""
    bits_used: int = 0


class SliceParser:
    """Parses slice_data() as the block's parser does, from left (A) and upper (B) MB records."""

    def __init__(self, data, first_mb, end_mb, width_mbs, height_mbs, slice_qp, cb_offset, cr_offset,
                 transform_8x8_mode, table, depth_luma, depth_chroma):
        self.reader = BitReader(data)
        self.engine = ArithmeticDecoder(self.reader)
        self.states = init_context_states(table, slice_qp)
        self.first_mb = first_mb
        self.end_mb = end_mb
        self.width = width_mbs
        self.height = height_mbs
        self.transform_8x8_mode = transform_8x8_mode
        self.depth_luma = depth_luma
        self.depth_chroma = depth_chroma
        self.offset_luma = 6 * (depth_luma - 8)
        self.cb_offset = cb_offset
        self.cr_offset = cr_offset
        self.qp = slice_qp
        self.records = {}
        self.previous = None

    # SLICE LOOP

    def run(self):
        mbs = []
        self.engine.start()
        if self.reader.overrun:
            return SliceResult(mbs, self.first_mb, "payload ran out", self.reader.position)
        address = self.first_mb
        while True:
            counts = (self.engine.decisions, self.engine.bypasses, self.engine.terminates)
            try:
                parsed = self._macroblock(address)
            except DecodeError as error:
                return SliceResult(mbs, address, str(error), self.reader.position)
            if self.reader.overrun:
                return SliceResult(mbs, address, "payload ran out", self.reader.position)
            parsed.bins_decision = self.engine.decisions - counts[0]
            parsed.bins_bypass = self.engine.bypasses - counts[1]
            parsed.bins_terminate = self.engine.terminates - counts[2] + 1
            mbs.append(parsed)
            self.records[address] = parsed
            self.previous = parsed

            # The MB is complete before its end_of_slice_flag, so an error found with the flag
            # (early, missing at end_mb, or payload run out) conceals from the next MB on.
            end_of_slice = self.engine.terminate()
            address += 1
            if self.reader.overrun:
                return SliceResult(mbs, address, "payload ran out", self.reader.position)
            if end_of_slice:
                if address < self.end_mb:
                    return SliceResult(mbs, address, "end_of_slice_flag before end_mb", self.reader.position)
                return SliceResult(mbs, None, "", self.reader.position)
            if address == self.end_mb:
                return SliceResult(mbs, address, "end_mb reached without end_of_slice_flag", self.reader.position)

    # NEIGHBOURS

    def _record(self, address):
        if address < self.first_mb:
            return None
        return self.records.get(address)

    def _left(self, address):
        return None if address % self.width == 0 else self._record(address - 1)

    def _top(self, address):
        return self._record(address - self.width)

    def _luma_neighbour(self, current, left, top, block, use_left):
        """(record, luma4x4BlkIdx) of the left or upper 4x4 luma neighbour; record None if unavailable."""
        x, y = luma4x4_position(block)
        if use_left:
            if x > 0:
                return current, luma4x4_index(x - 1, y)
            return left, luma4x4_index(15, y)
        if y > 0:
            return current, luma4x4_index(x, y - 1)
        return top, luma4x4_index(x, 15)

    def _chroma_neighbour(self, current, left, top, block, use_left):
        x, y = chroma4x4_position(block)
        if use_left:
            if x > 0:
                return current, chroma4x4_index(x - 1, y)
            return left, chroma4x4_index(7, y)
        if y > 0:
            return current, chroma4x4_index(x, y - 1)
        return top, chroma4x4_index(x, 15)

    # BINS

    def _decision(self, ctx):
        return self.engine.decision(self.states, ctx)

    # MACROBLOCK LAYER

    def _macroblock(self, address):
        left = self._left(address)
        top = self._top(address)
        current = ParsedMacroblock(address=address, syntax=Macroblock())
        mb = current.syntax
        current.avail_left = left is not None
        current.avail_top = top is not None
        current.avail_topleft = address % self.width != 0 and self._record(address - self.width - 1) is not None
        current.avail_topright = ((address + 1) % self.width != 0
                                  and self._record(address - self.width + 1) is not None)

        # mb_type
        increment = sum(1 for record in (left, top) if record is not None and record.mb_type != I_NXN)
        if self._decision(CTX_MB_TYPE + increment) == 0:
            mb.mb_type = I_NXN
        elif self.engine.terminate():
            mb.mb_type = I_PCM
        else:
            mb.mb_type = I_16X16
            mb.cbp_luma = 15 if self._decision(CTX_MB_TYPE + 3) else 0
            if self._decision(CTX_MB_TYPE + 4):
                mb.cbp_chroma = 2 if self._decision(CTX_MB_TYPE + 5) else 1
            mb.pred16 = self._decision(CTX_MB_TYPE + 6) << 1
            mb.pred16 |= self._decision(CTX_MB_TYPE + 7)
            self._check_mode("16x16", mb.pred16, current.avail_left, current.avail_top, current.avail_topleft)

        if mb.mb_type == I_PCM:
            self._pcm(mb)
            self._set_qp(current)
            current.modes = [2] * 16
            return current

        # transform size and intra modes
        if mb.mb_type == I_NXN:
            if self.transform_8x8_mode:
                increment = sum(1 for record in (left, top)
                                if record is not None and record.mb_type == I_NXN and record.syntax.transform_8x8)
                mb.transform_8x8 = self._decision(CTX_TRANSFORM_8X8 + increment)
            self._intra_modes(current, left, top)

        # chroma prediction mode
        increment = sum(1 for record in (left, top)
                        if record is not None and record.mb_type != I_PCM and record.syntax.chroma_mode != 0)
        mode = 0
        if self._decision(CTX_CHROMA_PRED + increment):
            mode = 1
            while mode < 3 and self._decision(CTX_CHROMA_PRED + 3):
                mode += 1
        mb.chroma_mode = mode
        self._check_mode("chroma", mode, current.avail_left, current.avail_top, current.avail_topleft)

        if mb.mb_type == I_NXN:
            self._coded_block_pattern(mb, left, top)

        if mb.has_qp_delta():
            mb.qp_delta = self._qp_delta()
        self._set_qp(current)
        self._residual(current, left, top)
        return current

    def _check_mode(self, kind, mode, left, top, topleft):
        needs = mode_needs(kind, mode)
        if ("left" in needs and not left) or ("top" in needs and not top) or ("topleft" in needs and not topleft):
            raise DecodeError("%s prediction mode %d needs an unavailable neighbour" % (kind, mode))

    def _pcm(self, mb):
        self.reader.align()
        mb.pcm_luma = [self.reader.read(self.depth_luma) for _ in range(256)]
        mb.pcm_chroma = [[self.reader.read(self.depth_chroma) for _ in range(128)] for _ in range(2)]
        self.engine.start()

    def _set_qp(self, current):
        self.qp = next_qp(self.qp, current.syntax.qp_delta, self.depth_luma)
        current.qp_y = self.qp
        current.qp_y_prime = self.qp + self.offset_luma
        current.qp_cb_prime = chroma_qp_prime(self.qp, self.cb_offset, self.depth_chroma)
        current.qp_cr_prime = chroma_qp_prime(self.qp, self.cr_offset, self.depth_chroma)

    def _predicted_mode(self, current, left, top, block, eight):
        """predIntra4x4PredMode or predIntra8x8PredMode (8.3.1.1, 8.3.2.1)."""
        first = 4 * block if eight else block
        modes = []
        for use_left in (True, False):
            record, neighbour_block = self._luma_neighbour(current, left, top, first, use_left)
            if record is None:
                return 2
            if record.mb_type != I_NXN:
                modes.append(2)
                continue
            if eight and record is not current and not record.syntax.transform_8x8:
                neighbour_block = 4 * (neighbour_block // 4) + (1 if use_left else 2)
            modes.append(record.modes[neighbour_block])
        return min(modes)

    def _intra_modes(self, current, left, top):
        mb = current.syntax
        eight = mb.transform_8x8
        blocks = 4 if eight else 16
        mb.intra_modes = []
        for block in range(blocks):
            predicted = self._predicted_mode(current, left, top, block, eight)
            if self._decision(CTX_PREV_INTRA):
                mode = predicted
            else:
                remaining = self._decision(CTX_REM_INTRA)
                remaining |= self._decision(CTX_REM_INTRA) << 1
                remaining |= self._decision(CTX_REM_INTRA) << 2
                mode = remaining if remaining < predicted else remaining + 1
            mb.intra_modes.append(mode)
            if eight:
                current.modes[4 * block:4 * block + 4] = [mode] * 4
            else:
                current.modes[block] = mode
            self._check_block_mode(current, block, eight, mode)

    def _check_block_mode(self, current, block, eight, mode):
        x, y = luma4x4_position(4 * block if eight else block)
        left = x > 0 or current.avail_left
        top = y > 0 or current.avail_top
        if x > 0 and y > 0:
            topleft = True
        elif x > 0:
            topleft = current.avail_top
        elif y > 0:
            topleft = current.avail_left
        else:
            topleft = current.avail_topleft
        self._check_mode("8x8" if eight else "4x4", mode, left, top, topleft)

    def _coded_block_pattern(self, mb, left, top):
        luma = 0
        for block8 in range(4):
            terms = []
            for use_left in (True, False):
                inside = block8 % 2 == 1 if use_left else block8 >= 2
                if inside:
                    neighbour = block8 - 1 if use_left else block8 - 2
                    terms.append(0 if luma >> neighbour & 1 else 1)
                    continue
                record = left if use_left else top
                if record is None or record.mb_type == I_PCM:
                    terms.append(0)
                    continue
                neighbour = block8 + 1 if use_left else block8 + 2
                terms.append(0 if record.syntax.cbp_luma >> neighbour & 1 else 1)
            luma |= self._decision(CTX_CBP_LUMA + terms[0] + 2 * terms[1]) << block8
        mb.cbp_luma = luma

        def term(record, second_bin):
            if record is None:
                return 0
            if record.mb_type == I_PCM:
                return 1
            chroma = record.syntax.cbp_chroma
            return 1 if (chroma == 2 if second_bin else chroma != 0) else 0

        chroma = 0
        if self._decision(CTX_CBP_CHROMA + term(left, False) + 2 * term(top, False)):
            chroma = 1
            if self._decision(CTX_CBP_CHROMA + 4 + term(left, True) + 2 * term(top, True)):
                chroma = 2
        mb.cbp_chroma = chroma

    def _qp_delta(self):
        previous = self.previous
        increment = 0
        if (previous is not None and previous.mb_type != I_PCM and previous.syntax.has_qp_delta()
                and previous.syntax.qp_delta != 0):
            increment = 1
        low, high = qp_delta_range(self.depth_luma)
        limit = 2 * -low
        mapped = 0
        while self._decision(CTX_QP_DELTA + (increment if mapped == 0 else 2 if mapped == 1 else 3)):
            mapped += 1
            if mapped > limit:
                raise DecodeError("mb_qp_delta beyond its range")
        value = (mapped + 1) // 2 if mapped % 2 else -(mapped // 2)
        if value > high:
            raise DecodeError("mb_qp_delta beyond its range")
        return value

    # RESIDUAL

    def _luma_cbf_term(self, record, block):
        if record is None:
            return 1
        if record.mb_type == I_PCM:
            return 1
        if not record.syntax.cbp_luma >> (block // 4) & 1:
            return 0
        return record.luma_cbf[block]

    def _chroma_cbf_term(self, record, component, block):
        if record is None:
            return 1
        if record.mb_type == I_PCM:
            return 1
        if record.syntax.cbp_chroma != 2:
            return 0
        return record.chroma_cbf[component][block]

    def _residual(self, current, left, top):
        mb = current.syntax

        if mb.mb_type == I_16X16:
            terms = []
            for record in (left, top):
                if record is None or record.mb_type == I_PCM:
                    terms.append(1)
                elif record.mb_type != I_16X16:
                    terms.append(0)
                else:
                    terms.append(record.luma_dc_cbf)
            mb.luma_dc, current.luma_dc_cbf = self._block(0, 16, terms[0] + 2 * terms[1])
            mb.luma = [[0] * 15 for _ in range(16)]

        for block in range(16):
            if not mb.cbp_luma >> (block // 4) & 1:
                continue
            if mb.mb_type == I_NXN and mb.transform_8x8:
                if block % 4 == 0:
                    mb.luma8x8[block // 4], _ = self._block(5, 64, None)
                current.luma_cbf[block] = 1
                continue
            record_a, block_a = self._luma_neighbour(current, left, top, block, True)
            record_b, block_b = self._luma_neighbour(current, left, top, block, False)
            increment = self._luma_cbf_term(record_a, block_a) + 2 * self._luma_cbf_term(record_b, block_b)
            if mb.mb_type == I_16X16:
                mb.luma[block], current.luma_cbf[block] = self._block(1, 15, increment)
            else:
                mb.luma[block], current.luma_cbf[block] = self._block(2, 16, increment)

        if mb.cbp_chroma:
            for component in range(2):
                terms = []
                for record in (left, top):
                    if record is None or record.mb_type == I_PCM:
                        terms.append(1)
                    elif record.syntax.cbp_chroma == 0:
                        terms.append(0)
                    else:
                        terms.append(record.chroma_dc_cbf[component])
                mb.chroma_dc[component], current.chroma_dc_cbf[component] = self._block(3, 8, terms[0] + 2 * terms[1])

        if mb.cbp_chroma == 2:
            for component in range(2):
                for block in range(8):
                    record_a, block_a = self._chroma_neighbour(current, left, top, block, True)
                    record_b, block_b = self._chroma_neighbour(current, left, top, block, False)
                    increment = (self._chroma_cbf_term(record_a, component, block_a)
                                 + 2 * self._chroma_cbf_term(record_b, component, block_b))
                    levels, coded = self._block(4, 15, increment)
                    mb.chroma_ac[component][block] = levels
                    current.chroma_cbf[component][block] = coded

    def _block(self, category, count, cbf_increment):
        """residual_block_cabac; returns the levels in coding order and the coded flag."""
        levels = [0] * count
        if category != 5:
            if not self._decision(CTX_CBF + CBF_CAT_OFFSET[category] + cbf_increment):
                return levels, 0

        significant = []
        last = count - 1
        for index in range(count - 1):
            if category == 5:
                sig_ctx = CTX_SIG_8X8 + SIG_CTX_INC_8X8[index]
                last_ctx = CTX_LAST_8X8 + LAST_CTX_INC_8X8[index]
            elif category == 3:
                sig_ctx = CTX_SIG + SIG_CAT_OFFSET[3] + min(index // 2, 2)
                last_ctx = CTX_LAST + SIG_CAT_OFFSET[3] + min(index // 2, 2)
            else:
                sig_ctx = CTX_SIG + SIG_CAT_OFFSET[category] + index
                last_ctx = CTX_LAST + SIG_CAT_OFFSET[category] + index
            if self._decision(sig_ctx):
                significant.append(index)
                if self._decision(last_ctx):
                    last = index
                    break
        else:
            significant.append(count - 1)

        base = CTX_LEVEL_8X8 if category == 5 else CTX_LEVEL + LEVEL_CAT_OFFSET[category]
        greater = 0
        equal = 0
        for index in reversed(significant):
            magnitude = 0
            if self._decision(base + (0 if greater else min(4, 1 + equal))):
                other_ctx = base + 5 + min(4 - (1 if category == 3 else 0), greater)
                magnitude = 1
                while magnitude < 14 and self._decision(other_ctx):
                    magnitude += 1
                if magnitude == 14:
                    magnitude += self._exp_golomb0()
            sign = self.engine.bypass()
            levels[index] = -(magnitude + 1) if sign else magnitude + 1
            if magnitude == 0:
                equal += 1
            else:
                greater += 1
        return levels, 1

    def _exp_golomb0(self):
        order = 0
        while self.engine.bypass():
            order += 1
            if order > MAX_SUFFIX_ONES:
                raise DecodeError("coeff_abs_level_minus1 suffix too long")
        value = (1 << order) - 1
        for bit in range(order - 1, -1, -1):
            value += self.engine.bypass() << bit
        return value


def parse_slice(data, first_mb, end_mb, width_mbs, height_mbs, slice_qp, cb_offset, cr_offset,
                transform_8x8_mode, table, depth_luma=8, depth_chroma=8):
    """Parse one slice's slice_data() bytes; returns a SliceResult."""
    parser = SliceParser(data, first_mb, end_mb, width_mbs, height_mbs, slice_qp, cb_offset, cr_offset,
                         transform_8x8_mode, table, depth_luma, depth_chroma)
    return parser.run()


def saturate_levels(mb):
    """Levels as the coefficient buffer holds them, and whether any was saturated.

    AC and 4x4/8x8 levels saturate at signed 16 bits, Intra16x16 DC and chroma
    DC levels at signed 18 bits.
    """
    saturated = False

    def clip(value, limit):
        nonlocal saturated
        if value >= limit:
            saturated = True
            return limit - 1
        if value < -limit:
            saturated = True
            return -limit
        return value

    copy = Macroblock(mb_type=mb.mb_type, transform_8x8=mb.transform_8x8, cbp_luma=mb.cbp_luma,
                      cbp_chroma=mb.cbp_chroma)
    copy.luma_dc = [clip(level, DC_LIMIT) for level in mb.luma_dc]
    copy.luma = [[clip(level, AC_LIMIT) for level in block] for block in mb.luma]
    copy.luma8x8 = [[clip(level, AC_LIMIT) for level in block] for block in mb.luma8x8]
    copy.chroma_dc = [[clip(level, DC_LIMIT) for level in block] for block in mb.chroma_dc]
    copy.chroma_ac = [[[clip(level, AC_LIMIT) for level in block] for block in plane] for plane in mb.chroma_ac]
    return copy, saturated
