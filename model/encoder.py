from cabac import ArithmeticEncoder, BitWriter, init_context_states
from syntax import I_NXN, I_16X16, I_PCM
from tables import (
    CBF_CAT_OFFSET, CTX_CBF, CTX_CBP_CHROMA, CTX_CBP_LUMA, CTX_CHROMA_PRED, CTX_LAST, CTX_LAST_8X8,
    CTX_LEVEL, CTX_LEVEL_8X8, CTX_MB_TYPE, CTX_PREV_INTRA, CTX_QP_DELTA, CTX_REM_INTRA, CTX_SIG,
    CTX_SIG_8X8, CTX_TRANSFORM_8X8, LAST_CTX_INC_8X8, LEVEL_CAT_OFFSET, SIG_CAT_OFFSET, SIG_CTX_INC_8X8,
)

LUMA_CELL = ((0, 0), (1, 0), (0, 1), (1, 1))


def luma_cell(block):
    """4x4 cell (column, row) of luma4x4BlkIdx inside its MB."""
    quadrant = LUMA_CELL[block // 4]
    inner = LUMA_CELL[block % 4]
    return 2 * quadrant[0] + inner[0], 2 * quadrant[1] + inner[1]


class SliceEncoder:
    """Encodes the macroblocks of one slice into slice_data() bytes.

    The encoder keeps its neighbour syntax in picture-wide maps indexed by
    block position, unlike the parser, which works from the left and upper MB
    records. The two share only the tables and the arithmetic coder, so a
    round trip also checks the context selection of both.
    """

    def __init__(self, width_mbs, height_mbs, first_mb, slice_qp, table, transform_8x8_mode,
                 depth_luma=8, depth_chroma=8):
        self.width = width_mbs
        self.height = height_mbs
        self.first_mb = first_mb
        self.transform_8x8_mode = transform_8x8_mode
        self.depth_luma = depth_luma
        self.depth_chroma = depth_chroma
        self.states = init_context_states(table, slice_qp)
        self.writer = BitWriter()
        self.engine = ArithmeticEncoder(self.writer)
        self.mbs = {}
        self.luma_cbf = {}
        self.luma_mode = {}
        self.chroma_cbf = {}
        self.dc_cbf = {}
        self.chroma_dc_cbf = {}
        self.previous = None
        self.mb_end_bits = []

    # NEIGHBOUR MAPS

    def _mb_at_luma_cell(self, column, row):
        """The coded MB (address, syntax) that holds a global 4x4 luma cell, or None."""
        if column < 0 or row < 0 or column >= 4 * self.width:
            return None
        address = (row // 4) * self.width + column // 4
        if address < self.first_mb or address not in self.mbs:
            return None
        return address, self.mbs[address]

    def _mb_at_chroma_cell(self, column, row):
        if column < 0 or row < 0 or column >= 2 * self.width:
            return None
        address = (row // 4) * self.width + column // 2
        if address < self.first_mb or address not in self.mbs:
            return None
        return address, self.mbs[address]

    def _mb_neighbour(self, address, left):
        if left:
            if address % self.width == 0:
                return None
            neighbour = address - 1
        else:
            neighbour = address - self.width
        if neighbour < self.first_mb or neighbour not in self.mbs:
            return None
        return self.mbs[neighbour]

    # BIN HELPERS

    def _decision(self, ctx, value):
        self.engine.decision(self.states, ctx, value)

    def _exp_golomb0(self, value):
        order = 0
        while value >= 1 << order:
            self.engine.bypass(1)
            value -= 1 << order
            order += 1
        self.engine.bypass(0)
        while order > 0:
            order -= 1
            self.engine.bypass(value >> order & 1)

    # MACROBLOCK LAYER

    def encode_macroblock(self, address, mb, last=False):
        """Code one MB and its end_of_slice_flag."""
        self._macroblock(address, mb)
        self.engine.terminate(1 if last else 0)
        self.mb_end_bits.append(len(self.writer))

    def encode(self, mbs):
        """Encode consecutive MBs from first_mb; returns the slice_data() bytes."""
        for index, mb in enumerate(mbs):
            self.encode_macroblock(self.first_mb + index, mb, index == len(mbs) - 1)
        self.writer.align()
        return self.writer.to_bytes()

    def _macroblock(self, address, mb):
        left = self._mb_neighbour(address, True)
        top = self._mb_neighbour(address, False)
        self.mbs[address] = mb
        mb_column = 4 * (address % self.width)
        mb_row = 4 * (address // self.width)

        # mb_type
        increment = sum(1 for neighbour in (left, top) if neighbour is not None and neighbour.mb_type != I_NXN)
        if mb.mb_type == I_NXN:
            self._decision(CTX_MB_TYPE + increment, 0)
        else:
            self._decision(CTX_MB_TYPE + increment, 1)
            if mb.mb_type == I_PCM:
                self.engine.terminate(1)
                self._pcm(mb)
                self._record_uncoded(address, mb, pcm=True)
                self.previous = mb
                return
            self.engine.terminate(0)
            self._decision(CTX_MB_TYPE + 3, 1 if mb.cbp_luma else 0)
            self._decision(CTX_MB_TYPE + 4, 1 if mb.cbp_chroma else 0)
            if mb.cbp_chroma:
                self._decision(CTX_MB_TYPE + 5, 1 if mb.cbp_chroma == 2 else 0)
            self._decision(CTX_MB_TYPE + 6, mb.pred16 >> 1)
            self._decision(CTX_MB_TYPE + 7, mb.pred16 & 1)

        # transform size and intra modes
        if mb.mb_type == I_NXN:
            if self.transform_8x8_mode:
                flags = sum(1 for neighbour in (left, top)
                            if neighbour is not None and neighbour.mb_type == I_NXN and neighbour.transform_8x8)
                self._decision(CTX_TRANSFORM_8X8 + flags, mb.transform_8x8)
            elif mb.transform_8x8:
                raise ValueError("transform_size_8x8_flag needs transform_8x8_mode_flag")
            self._intra_modes(mb, mb_column, mb_row)
        else:
            for row in range(4):
                for column in range(4):
                    self.luma_mode[(mb_column + column, mb_row + row)] = 2

        # chroma prediction mode
        increment = sum(1 for neighbour in (left, top)
                        if neighbour is not None and neighbour.mb_type != I_PCM and neighbour.chroma_mode != 0)
        self._decision(CTX_CHROMA_PRED + increment, 1 if mb.chroma_mode else 0)
        for bin_index in range(1, 3):
            if mb.chroma_mode < bin_index:
                break
            self._decision(CTX_CHROMA_PRED + 3, 1 if mb.chroma_mode > bin_index else 0)

        if mb.mb_type == I_NXN:
            self._coded_block_pattern(mb, left, top)

        # qp delta
        if mb.has_qp_delta():
            previous = self.previous
            increment = 0
            if (previous is not None and previous.mb_type != I_PCM and previous.has_qp_delta()
                    and previous.qp_delta != 0):
                increment = 1
            mapped = 2 * mb.qp_delta - 1 if mb.qp_delta > 0 else -2 * mb.qp_delta
            for bin_index in range(mapped + 1):
                ctx = CTX_QP_DELTA + (increment if bin_index == 0 else 2 if bin_index == 1 else 3)
                self._decision(ctx, 1 if bin_index < mapped else 0)

        self._residual(address, mb, mb_column, mb_row)
        self.previous = mb

    def _pcm(self, mb):
        self.writer.align()
        for sample in mb.pcm_luma:
            self.writer.write(sample, self.depth_luma)
        for plane in mb.pcm_chroma:
            for sample in plane:
                self.writer.write(sample, self.depth_chroma)
        self.engine.start()

    def _record_uncoded(self, address, mb, pcm):
        mb_column = 4 * (address % self.width)
        mb_row = 4 * (address // self.width)
        for row in range(4):
            for column in range(4):
                self.luma_mode[(mb_column + column, mb_row + row)] = 2
                self.luma_cbf[(mb_column + column, mb_row + row)] = 1 if pcm else 0

    def _predicted_mode(self, column, row):
        """predIntraNxNPredMode of the block whose top-left 4x4 cell is (column, row).

        For an 8x8 block the left cell is sub-block 1 of the left 8x8 block and
        the top cell is sub-block 2 of the upper one, as 8.3.2.1 asks.
        """
        left_cell = (column - 1, row)
        top_cell = (column, row - 1)
        left = self._mb_at_luma_cell(*left_cell)
        top = self._mb_at_luma_cell(*top_cell)
        if left is None or top is None:
            return 2
        modes = []
        for neighbour, cell in ((left, left_cell), (top, top_cell)):
            modes.append(self.luma_mode[cell] if neighbour[1].mb_type == I_NXN else 2)
        return min(modes)

    def _intra_modes(self, mb, mb_column, mb_row):
        size = 8 if mb.transform_8x8 else 4
        blocks = 4 if size == 8 else 16
        for block in range(blocks):
            if size == 8:
                column = mb_column + 2 * (block % 2)
                row = mb_row + 2 * (block // 2)
            else:
                cell = luma_cell(block)
                column = mb_column + cell[0]
                row = mb_row + cell[1]
            mode = mb.intra_modes[block]
            predicted = self._predicted_mode(column, row)
            if mode == predicted:
                self._decision(CTX_PREV_INTRA, 1)
            else:
                self._decision(CTX_PREV_INTRA, 0)
                remaining = mode if mode < predicted else mode - 1
                for bit in range(3):
                    self._decision(CTX_REM_INTRA, remaining >> bit & 1)
            span = 2 if size == 8 else 1
            for row_offset in range(span):
                for column_offset in range(span):
                    self.luma_mode[(column + column_offset, row + row_offset)] = mode

    def _coded_block_pattern(self, mb, left, top):
        for block8 in range(4):
            terms = []
            for is_left in (True, False):
                if is_left and block8 % 2 == 1:
                    coded = mb.cbp_luma >> (block8 - 1) & 1
                    terms.append(0 if coded else 1)
                    continue
                if not is_left and block8 >= 2:
                    coded = mb.cbp_luma >> (block8 - 2) & 1
                    terms.append(0 if coded else 1)
                    continue
                neighbour = left if is_left else top
                if neighbour is None or neighbour.mb_type == I_PCM:
                    terms.append(0)
                    continue
                neighbour_block = block8 + 1 if is_left else block8 + 2
                terms.append(0 if neighbour.cbp_luma >> neighbour_block & 1 else 1)
            self._decision(CTX_CBP_LUMA + terms[0] + 2 * terms[1], mb.cbp_luma >> block8 & 1)

        def chroma_term(neighbour, second_bin):
            if neighbour is None:
                return 0
            if neighbour.mb_type == I_PCM:
                return 1
            return 1 if (neighbour.cbp_chroma == 2 if second_bin else neighbour.cbp_chroma != 0) else 0

        increment = chroma_term(left, False) + 2 * chroma_term(top, False)
        self._decision(CTX_CBP_CHROMA + increment, 1 if mb.cbp_chroma else 0)
        if mb.cbp_chroma:
            increment = chroma_term(left, True) + 2 * chroma_term(top, True) + 4
            self._decision(CTX_CBP_CHROMA + increment, 1 if mb.cbp_chroma == 2 else 0)

    # RESIDUAL

    def _luma_cbf_term(self, column, row):
        found = self._mb_at_luma_cell(column, row)
        if found is None:
            return 1
        mb = found[1]
        if mb.mb_type == I_PCM:
            return 1
        quadrant = 2 * (row % 4 // 2) + (column % 4 // 2)
        if not mb.cbp_luma >> quadrant & 1:
            return 0
        return self.luma_cbf.get((column, row), 0)

    def _chroma_cbf_term(self, component, column, row):
        found = self._mb_at_chroma_cell(column, row)
        if found is None:
            return 1
        mb = found[1]
        if mb.mb_type == I_PCM:
            return 1
        if mb.cbp_chroma != 2:
            return 0
        return self.chroma_cbf.get((component, column, row), 0)

    def _dc_term(self, neighbour, address_of_neighbour, component=None):
        if neighbour is None:
            return 1
        if neighbour.mb_type == I_PCM:
            return 1
        if component is None:
            if neighbour.mb_type != I_16X16:
                return 0
            return self.dc_cbf[address_of_neighbour]
        if neighbour.cbp_chroma == 0:
            return 0
        return self.chroma_dc_cbf[(address_of_neighbour, component)]

    def _residual(self, address, mb, mb_column, mb_row):
        left = self._mb_neighbour(address, True)
        top = self._mb_neighbour(address, False)
        left_address = address - 1
        top_address = address - self.width

        if mb.mb_type == I_16X16:
            increment = self._dc_term(left, left_address) + 2 * self._dc_term(top, top_address)
            self.dc_cbf[address] = self._block(0, mb.luma_dc, increment)

        for block in range(16):
            cell = luma_cell(block)
            column = mb_column + cell[0]
            row = mb_row + cell[1]
            if not mb.cbp_luma >> (block // 4) & 1:
                self.luma_cbf[(column, row)] = 0
                continue
            if mb.mb_type == I_NXN and mb.transform_8x8:
                if block % 4 == 0:
                    self._block(5, mb.luma8x8[block // 4], None)
                self.luma_cbf[(column, row)] = 1
                continue
            increment = self._luma_cbf_term(column - 1, row) + 2 * self._luma_cbf_term(column, row - 1)
            if mb.mb_type == I_16X16:
                self.luma_cbf[(column, row)] = self._block(1, mb.luma[block][:15], increment)
            else:
                self.luma_cbf[(column, row)] = self._block(2, mb.luma[block], increment)

        if mb.cbp_chroma:
            for component in range(2):
                increment = (self._dc_term(left, left_address, component)
                             + 2 * self._dc_term(top, top_address, component))
                self.chroma_dc_cbf[(address, component)] = self._block(3, mb.chroma_dc[component], increment)
        else:
            self.chroma_dc_cbf[(address, 0)] = 0
            self.chroma_dc_cbf[(address, 1)] = 0

        chroma_column = 2 * (address % self.width)
        chroma_row = 4 * (address // self.width)
        for component in range(2):
            for block in range(8):
                column = chroma_column + block % 2
                row = chroma_row + block // 2
                if mb.cbp_chroma != 2:
                    self.chroma_cbf[(component, column, row)] = 0
                    continue
                increment = (self._chroma_cbf_term(component, column - 1, row)
                             + 2 * self._chroma_cbf_term(component, column, row - 1))
                self.chroma_cbf[(component, column, row)] = self._block(4, mb.chroma_ac[component][block], increment)

    def _block(self, category, levels, cbf_increment):
        """residual_block_cabac for one block; returns its coded_block_flag."""
        count = len(levels)
        coded = 1 if any(levels) else 0
        if category != 5:
            self._decision(CTX_CBF + CBF_CAT_OFFSET[category] + cbf_increment, coded)
            if not coded:
                return 0
        elif not coded:
            raise ValueError("an 8x8 block with its cbp bit set needs a nonzero level")

        last = max(index for index, level in enumerate(levels) if level)
        for index in range(count - 1):
            significant = 1 if levels[index] else 0
            if category == 5:
                sig_ctx = CTX_SIG_8X8 + SIG_CTX_INC_8X8[index]
                last_ctx = CTX_LAST_8X8 + LAST_CTX_INC_8X8[index]
            elif category == 3:
                sig_ctx = CTX_SIG + SIG_CAT_OFFSET[3] + min(index // 2, 2)
                last_ctx = CTX_LAST + SIG_CAT_OFFSET[3] + min(index // 2, 2)
            else:
                sig_ctx = CTX_SIG + SIG_CAT_OFFSET[category] + index
                last_ctx = CTX_LAST + SIG_CAT_OFFSET[category] + index
            self._decision(sig_ctx, significant)
            if significant:
                self._decision(last_ctx, 1 if index == last else 0)
                if index == last:
                    break

        base = CTX_LEVEL_8X8 if category == 5 else CTX_LEVEL + LEVEL_CAT_OFFSET[category]
        greater = 0
        equal = 0
        for index in range(last, -1, -1):
            level = levels[index]
            if not level:
                continue
            magnitude = abs(level) - 1
            first_ctx = base + (0 if greater else min(4, 1 + equal))
            other_ctx = base + 5 + min(4 - (1 if category == 3 else 0), greater)
            prefix = min(magnitude, 14)
            self._decision(first_ctx, 1 if prefix > 0 else 0)
            if prefix > 0:
                for bin_index in range(1, prefix):
                    self._decision(other_ctx, 1)
                if prefix < 14:
                    self._decision(other_ctx, 0)
                else:
                    self._exp_golomb0(magnitude - 14)
            self.engine.bypass(1 if level < 0 else 0)
            if magnitude == 0:
                equal += 1
            else:
                greater += 1
        return 1


def encode_slice(mbs, first_mb, width_mbs, height_mbs, slice_qp, table, transform_8x8_mode=1,
                 depth_luma=8, depth_chroma=8):
    """slice_data() bytes of one slice, and the bit count after each MB."""
    encoder = SliceEncoder(width_mbs, height_mbs, first_mb, slice_qp, table, transform_8x8_mode,
                           depth_luma, depth_chroma)
    data = encoder.encode(mbs)
    return data, encoder.mb_end_bits
