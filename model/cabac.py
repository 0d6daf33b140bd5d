import random

from tables import RANGE_TAB_LPS, TRANS_IDX_LPS, TRANS_IDX_MPS, CONTEXT_COUNT


# CONTEXT INITIALIZATION

def make_context_table(seed=0x6A1A):
    """Context initialization table of 1024 (m, n) pairs drawn from a seeded generator.

    This is NOT the table of the H.264 Recommendation (Tables 9-12 to 9-33).
    The block loads its table by packet, so the model and the test cases use
    this one, with m in -45..64 and n in -64..127 as the Recommendation's
    values are. A fixed seed gives the same table every run.
    """
    generator = random.Random(seed)
    return [(generator.randint(-45, 64), generator.randint(-64, 127)) for _ in range(CONTEXT_COUNT)]


def clip3(low, high, value):
    return low if value < low else high if value > high else value


def context_state(m, n, slice_qp):
    """(pStateIdx, valMPS) of one context for SliceQPY (9.3.1.1)."""
    pre_state = clip3(1, 126, ((m * clip3(0, 51, slice_qp)) >> 4) + n)
    if pre_state <= 63:
        return [63 - pre_state, 0]
    return [pre_state - 64, 1]


def init_context_states(table, slice_qp):
    """All 1024 context states for a slice, as mutable [pStateIdx, valMPS] pairs."""
    return [context_state(m, n, slice_qp) for m, n in table]


def pack_context_state(state):
    """Context bank lane byte {0, valMPS, pStateIdx[5:0]} of one context."""
    return (state[1] << 6) | state[0]


# BIT ACCESS

class BitReader:
    """MSB-first reader over bytes; bits past the end read as 0 and set `overrun`."""

    def __init__(self, data):
        self.data = bytes(data)
        self.size = 8 * len(self.data)
        self.position = 0
        self.overrun = False

    def read(self, count):
        value = 0
        for _ in range(count):
            bit = 0
            if self.position < self.size:
                bit = (self.data[self.position >> 3] >> (7 - (self.position & 7))) & 1
            else:
                self.overrun = True
            self.position += 1
            value = (value << 1) | bit
        return value

    def align(self):
        """Skip to the next byte boundary (pcm_alignment_zero_bit)."""
        self.position = (self.position + 7) & ~7
        if self.position > self.size:
            self.overrun = True


class BitWriter:
    """MSB-first bit collector."""

    def __init__(self):
        self.bits = []

    def write(self, value, count):
        for shift in range(count - 1, -1, -1):
            self.bits.append((value >> shift) & 1)

    def align(self):
        while len(self.bits) % 8:
            self.bits.append(0)

    def __len__(self):
        return len(self.bits)

    def to_bytes(self):
        padded = self.bits + [0] * (-len(self.bits) % 8)
        return bytes(int("".join(map(str, padded[index:index + 8])), 2) for index in range(0, len(padded), 8))


# DECODER

class ArithmeticDecoder:
    """Arithmetic decoding engine over a BitReader (H.264 9.3.1.2, 9.3.3.2).

    It reads one bit per renormalization shift as the Recommendation does, so
    its bit position after a terminating bin is where the I_PCM samples or the
    end of the slice start. The counters give the bins decoded by kind.
    """

    def __init__(self, reader):
        self.reader = reader
        self.range = 0
        self.offset = 0
        self.decisions = 0
        self.bypasses = 0
        self.terminates = 0

    def start(self):
        """Initialization: codIRange = 510, codIOffset = 9 bits."""
        self.range = 510
        self.offset = self.reader.read(9)

    def decision(self, states, ctx):
        """DecodeDecision on context ctx of states (updated in place)."""
        self.decisions += 1
        state = states[ctx]
        state_index, mps = state
        range_lps = RANGE_TAB_LPS[state_index][(self.range >> 6) & 3]
        self.range -= range_lps
        if self.offset >= self.range:
            value = 1 - mps
            self.offset -= self.range
            self.range = range_lps
            if state_index == 0:
                state[1] = 1 - mps
            state[0] = TRANS_IDX_LPS[state_index]
        else:
            value = mps
            state[0] = TRANS_IDX_MPS[state_index]
        while self.range < 256:
            self.range <<= 1
            self.offset = (self.offset << 1) | self.reader.read(1)
        return value

    def bypass(self):
        """DecodeBypass."""
        self.bypasses += 1
        self.offset = (self.offset << 1) | self.reader.read(1)
        if self.offset >= self.range:
            self.offset -= self.range
            return 1
        return 0

    def terminate(self):
        """DecodeTerminate; a 1 leaves the engine without renormalization."""
        self.terminates += 1
        self.range -= 2
        if self.offset >= self.range:
            return 1
        while self.range < 256:
            self.range <<= 1
            self.offset = (self.offset << 1) | self.reader.read(1)
        return 0


def decode_bins(data, requests, states=None):
    """Decode a list of bin requests from bytes; a plain entry point for unit benches.

    requests is a sequence of ('decision', ctx), ('bypass',) or ('terminate',)
    tuples; states is the 1024-entry context state list (default: every
    context at pStateIdx 0, valMPS 0). Returns the bins and the engine, whose
    range, offset and reader position can then be inspected.
    """
    if states is None:
        states = [[0, 0] for _ in range(CONTEXT_COUNT)]
    engine = ArithmeticDecoder(BitReader(data))
    engine.start()
    bins = []
    for request in requests:
        if request[0] == "decision":
            bins.append(engine.decision(states, request[1]))
        elif request[0] == "bypass":
            bins.append(engine.bypass())
        else:
            bins.append(engine.terminate())
    return bins, engine


# ENCODER

class ArithmeticEncoder:
    """Arithmetic encoding engine (H.264 9.3.4), writing into a BitWriter."""

    def __init__(self, writer=None):
        self.writer = writer if writer is not None else BitWriter()
        self.start()

    def start(self):
        """InitEncoder: also used after I_PCM samples."""
        self.low = 0
        self.range = 510
        self.first_bit = True
        self.outstanding = 0

    def _put_bit(self, bit):
        if self.first_bit:
            self.first_bit = False
        else:
            self.writer.write(bit, 1)
        while self.outstanding > 0:
            self.writer.write(1 - bit, 1)
            self.outstanding -= 1

    def _renormalize(self):
        while self.range < 256:
            if self.low < 256:
                self._put_bit(0)
            elif self.low >= 512:
                self.low -= 512
                self._put_bit(1)
            else:
                self.low -= 256
                self.outstanding += 1
            self.range <<= 1
            self.low <<= 1

    def decision(self, states, ctx, value):
        state = states[ctx]
        state_index, mps = state
        range_lps = RANGE_TAB_LPS[state_index][(self.range >> 6) & 3]
        self.range -= range_lps
        if value != mps:
            self.low += self.range
            self.range = range_lps
            if state_index == 0:
                state[1] = 1 - mps
            state[0] = TRANS_IDX_LPS[state_index]
        else:
            state[0] = TRANS_IDX_MPS[state_index]
        self._renormalize()

    def bypass(self, value):
        self.low <<= 1
        if value:
            self.low += self.range
        if self.low >= 1024:
            self._put_bit(1)
            self.low -= 1024
        elif self.low < 512:
            self._put_bit(0)
        else:
            self.low -= 512
            self.outstanding += 1

    def terminate(self, value):
        """EncodeTerminate; a 1 flushes (9.3.4.5), ending with the stop bit."""
        self.range -= 2
        if value:
            self.low += self.range
            self.range = 2
            self._renormalize()
            self._put_bit((self.low >> 9) & 1)
            self.writer.write(((self.low >> 7) & 3) | 1, 2)
        else:
            self._renormalize()
