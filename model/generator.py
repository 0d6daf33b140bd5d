import math
import random
from dataclasses import dataclass, field

from intra import mode_needs
from recon import MacroblockRecord, Picture, ScalingLists, reconstruct
from syntax import I_NXN, I_16X16, I_PCM, Macroblock, chroma_qp_prime, next_qp, qp_delta_range
from tables import luma4x4_position


@dataclass
class Profile:
    """Weights and rates that shape the random syntax.

    kinds weights the MB kinds '4x4', '8x8', '16x16' and 'pcm'. cbp_luma_rate
    is the chance that an 8x8 quadrant (or the luma of an I_16x16 MB) is coded,
    chroma_weights weight chroma coded_block_pattern 0, 1 and 2, block_rate is
    the chance that a block of a coded quadrant, or an AC block, is coded, and
    coefficients is the mean count of nonzero levels in a coded 4x4 block (four
    times that for 8x8). large_rate and escape_rate are the chances of a level
    from 2 to 14 and of one from 15 to 15 + escape_size.
    """

    kinds: dict = field(default_factory=lambda: {"4x4": 3, "8x8": 2, "16x16": 2, "pcm": 0})
    cbp_luma_rate: float = 0.6
    chroma_weights: tuple = (2, 1, 2)
    block_rate: float = 0.6
    coefficients: float = 3.0
    large_rate: float = 0.15
    escape_rate: float = 0.02
    escape_size: int = 200
    qp_delta_rate: float = 0.3
    qp_delta_size: int = 4


I16_PATTERNS = [(luma, chroma) for luma in (0, 15) for chroma in (0, 1, 2)]


class ModeChooser:
    """Picks among legal modes, preferring the least used one so that every mode turns up."""

    def __init__(self, rng, balanced=True):
        self.rng = rng
        self.balanced = balanced
        self.used = {}

    def choose(self, kind, candidates):
        if not self.balanced:
            mode = self.rng.choice(candidates)
        else:
            counts = [self.used.get((kind, mode), 0) for mode in candidates]
            fewest = min(counts)
            mode = self.rng.choice([mode for mode, count in zip(candidates, counts) if count == fewest])
        self.used[(kind, mode)] = self.used.get((kind, mode), 0) + 1
        return mode


def legal_modes(kind, left, top, topleft):
    count = {"4x4": 9, "8x8": 9, "16x16": 4, "chroma": 4}[kind]
    available = {"left": left, "top": top, "topleft": topleft}
    return [mode for mode in range(count) if all(available[need] for need in mode_needs(kind, mode))]


def block_neighbours(x, y, left, top, topleft):
    """Availability of left, top and top-left samples of a block at (x, y) in an MB."""
    if x > 0 and y > 0:
        corner = True
    elif x > 0:
        corner = top
    elif y > 0:
        corner = left
    else:
        corner = topleft
    return x > 0 or left, y > 0 or top, corner


def levels_conform(mb, qp_y_prime, qp_cb_prime, qp_cr_prime, scaling, depth_luma, depth_chroma):
    """True when the MB's levels fit in the buffer and keep every intermediate in range."""
    for group in (mb.luma, mb.luma8x8, [block for plane in mb.chroma_ac for block in plane]):
        for block in group:
            if any(not -32768 <= level <= 32767 for level in block):
                return False
    for levels in [mb.luma_dc] + mb.chroma_dc:
        if any(not -(1 << 17) <= level < 1 << 17 for level in levels):
            return False
    record = MacroblockRecord(address=0, kind=mb.mb_type, transform_8x8=mb.transform_8x8, pred16=2, chroma_mode=0,
                              qp_y_prime=qp_y_prime, qp_cb_prime=qp_cb_prime, qp_cr_prime=qp_cr_prime, levels=mb)
    return reconstruct(Picture(1, 1, depth_luma, depth_chroma), record, scaling)


class SyntaxGenerator:
    """Draws legal MBs for one picture configuration.

    Intra modes are drawn only where the neighbours that they read are
    available (same slice, inside the picture). Levels are made smaller until
    every intermediate value of scaling and the inverse transforms stays in
    the range of H.264 8.5, which the model's own reconstruction checks.
    """

    def __init__(self, seed, width_mbs, height_mbs, depth_luma=8, depth_chroma=8, profile=None,
                 scaling=None, balanced_modes=True):
        self.rng = random.Random(seed)
        self.width = width_mbs
        self.height = height_mbs
        self.depth_luma = depth_luma
        self.depth_chroma = depth_chroma
        self.profile = profile or Profile()
        self.scaling = scaling or ScalingLists()
        self.modes = ModeChooser(self.rng, balanced_modes)

    # LEVELS

    def level(self):
        profile = self.profile
        draw = self.rng.random()
        if draw < profile.escape_rate:
            magnitude = self.rng.randint(15, 15 + profile.escape_size)
        elif draw < profile.escape_rate + profile.large_rate:
            magnitude = self.rng.randint(2, 14)
        else:
            magnitude = 1
        return -magnitude if self.rng.random() < 0.5 else magnitude

    def block_levels(self, count, mean):
        """A coded block: at least one nonzero level, lower frequencies more likely."""
        levels = [0] * count
        wanted = max(1, min(count, int(self.rng.expovariate(1.0 / mean)) + 1))
        positions = sorted(self.rng.sample(range(count), count), key=lambda index: index * self.rng.random())
        for index in positions[:wanted]:
            levels[index] = self.level()
        return levels

    # MACROBLOCKS

    def availability(self, address, first_mb):
        left = address % self.width != 0 and address - 1 >= first_mb
        top = address - self.width >= first_mb
        topleft = address % self.width != 0 and address - self.width - 1 >= first_mb
        return left, top, topleft

    def kind(self):
        kinds = list(self.profile.kinds)
        return self.rng.choices(kinds, weights=[self.profile.kinds[kind] for kind in kinds])[0]

    def macroblock(self, address, first_mb, transform_8x8_mode=True, kind=None):
        """One legal MB at address in a slice starting at first_mb, levels not yet range-checked."""
        profile = self.profile
        rng = self.rng
        kind = kind or self.kind()
        if kind == "8x8" and not transform_8x8_mode:
            kind = "4x4"
        left, top, topleft = self.availability(address, first_mb)
        mb = Macroblock()

        if kind == "pcm":
            mb.mb_type = I_PCM
            mb.pcm_luma = [rng.randrange(1 << self.depth_luma) for _ in range(256)]
            mb.pcm_chroma = [[rng.randrange(1 << self.depth_chroma) for _ in range(128)] for _ in range(2)]
            return mb

        mb.chroma_mode = self.modes.choose("chroma", legal_modes("chroma", left, top, topleft))
        mb.cbp_chroma = rng.choices((0, 1, 2), weights=profile.chroma_weights)[0]
        if kind == "16x16":
            mb.mb_type = I_16X16
            mb.pred16 = self.modes.choose("16x16", legal_modes("16x16", left, top, topleft))
            mb.cbp_luma = 15 if rng.random() < profile.cbp_luma_rate else 0
            if self.modes.balanced:
                mb.cbp_luma, mb.cbp_chroma = self.modes.choose("16x16 cbp", I16_PATTERNS)
            if rng.random() < 0.8:
                mb.luma_dc = self.block_levels(16, profile.coefficients)
            mb.luma = [self.block_levels(15, profile.coefficients) if mb.cbp_luma and rng.random() < profile.block_rate
                       else [0] * 15 for _ in range(16)]
        else:
            mb.mb_type = I_NXN
            mb.transform_8x8 = 1 if kind == "8x8" else 0
            mb.cbp_luma = sum(1 << block for block in range(4) if rng.random() < profile.cbp_luma_rate)
            if mb.transform_8x8:
                mb.intra_modes = []
                for block in range(4):
                    x, y = 8 * (block % 2), 8 * (block // 2)
                    mb.intra_modes.append(self.modes.choose("8x8", legal_modes("8x8", *block_neighbours(
                        x, y, left, top, topleft))))
                mb.luma8x8 = [self.block_levels(64, 4 * profile.coefficients) if mb.cbp_luma >> block & 1
                              else [0] * 64 for block in range(4)]
            else:
                mb.intra_modes = []
                for block in range(16):
                    x, y = luma4x4_position(block)
                    mb.intra_modes.append(self.modes.choose("4x4", legal_modes("4x4", *block_neighbours(
                        x, y, left, top, topleft))))
                mb.luma = [self.block_levels(16, profile.coefficients)
                           if mb.cbp_luma >> (block // 4) & 1 and rng.random() < profile.block_rate
                           else [0] * 16 for block in range(16)]

        if mb.cbp_chroma:
            mb.chroma_dc = [self.block_levels(8, profile.coefficients) if rng.random() < 0.85 else [0] * 8
                            for _ in range(2)]
        if mb.cbp_chroma == 2:
            mb.chroma_ac = [[self.block_levels(15, profile.coefficients) if rng.random() < profile.block_rate
                             else [0] * 15 for _ in range(8)] for _ in range(2)]
        if mb.has_qp_delta() and rng.random() < profile.qp_delta_rate:
            low, high = qp_delta_range(self.depth_luma)
            size = profile.qp_delta_size
            mb.qp_delta = max(low, min(high, rng.choice([-1, 1]) * rng.randint(1, size)))
        return mb

    def shrink(self, mb):
        """Make the levels smaller: halve them, or once all are 1, drop the last level of each block.

        An 8x8 block keeps one level, since its cbp bit promises one.
        """
        def half(levels):
            return [(abs(level) + 1) // 2 * (1 if level > 0 else -1) if level else 0 for level in levels]

        def thin(levels, keep_one):
            nonzero = [index for index, level in enumerate(levels) if level]
            if nonzero and (len(nonzero) > 1 or not keep_one):
                levels = list(levels)
                levels[nonzero[-1]] = 0
            return levels

        groups = [[mb.luma_dc], mb.luma, mb.luma8x8, mb.chroma_dc] + mb.chroma_ac
        if any(abs(level) > 1 for group in groups for block in group for level in block):
            mb.luma_dc = half(mb.luma_dc)
            mb.luma = [half(block) for block in mb.luma]
            mb.luma8x8 = [half(block) for block in mb.luma8x8]
            mb.chroma_dc = [half(block) for block in mb.chroma_dc]
            mb.chroma_ac = [[half(block) for block in plane] for plane in mb.chroma_ac]
        else:
            mb.luma_dc = thin(mb.luma_dc, False)
            mb.luma = [thin(block, False) for block in mb.luma]
            mb.luma8x8 = [thin(block, True) for block in mb.luma8x8]
            mb.chroma_dc = [thin(block, False) for block in mb.chroma_dc]
            mb.chroma_ac = [[thin(block, False) for block in plane] for plane in mb.chroma_ac]

    def conform(self, mb, qp_y, cb_offset=0, cr_offset=0):
        """Shrink the levels of mb until they conform at QPY qp_y; raises if that cannot be done."""
        if mb.mb_type == I_PCM:
            return mb
        qp_prime = qp_y + 6 * (self.depth_luma - 8)
        qp_cb = chroma_qp_prime(qp_y, cb_offset, self.depth_chroma)
        qp_cr = chroma_qp_prime(qp_y, cr_offset, self.depth_chroma)
        for _ in range(64):
            if levels_conform(mb, qp_prime, qp_cb, qp_cr, self.scaling, self.depth_luma, self.depth_chroma):
                return mb
            self.shrink(mb)
        raise ValueError("no conforming levels at QP'Y %d" % qp_prime)

    def slice_mbs(self, first_mb, count, slice_qp, cb_offset=0, cr_offset=0, transform_8x8_mode=True,
                  kinds=None):
        """count legal, range-checked MBs from first_mb; kinds, if given, lists the kind of each MB."""
        mbs = []
        qp = slice_qp
        for index in range(count):
            mb = self.macroblock(first_mb + index, first_mb, transform_8x8_mode, kinds[index] if kinds else None)
            qp = next_qp(qp, mb.qp_delta if mb.has_qp_delta() else 0, self.depth_luma)
            mbs.append(self.conform(mb, qp, cb_offset, cr_offset))
        return mbs


@dataclass
class IntraStatistics:
    """Shares and rates of an encoder's intra output, for camera content at a middle QP.

    kinds weights the MB kinds '4x4', '8x8' and '16x16', and predicted_rate is the share of luma
    modes equal to the predicted mode. Every MB draws an activity, lognormal with mean 1 and
    activity_spread as the deviation of its logarithm, so that flat and detailed MBs mix. A luma 4x4
    block is coded with the chance 1 - exp(-coded_rate * activity), an 8x8 block as if it were four
    of them, and chroma DC and AC blocks in the same way with their own rates. An I_16x16 MB codes its
    luma DC as an 8x8 block is coded, and each AC block at a quarter of the rate. A coded block holds
    one level and on average levels * activity more (four times that in 8x8), at scan positions whose
    weight falls by the factor decay from one position to the next (by its fourth root in 8x8).
    one_share of the levels are +-1, and each larger magnitude is larger_ratio times as likely as
    the one below it.
    """

    kinds: dict = field(default_factory=lambda: {"4x4": 60, "8x8": 36, "16x16": 4})
    predicted_rate: float = 0.8
    activity_spread: float = 0.9
    coded_rate: float = 0.9
    levels: float = 1.8
    decay: float = 0.7
    one_share: float = 0.74
    larger_ratio: float = 0.45
    chroma_dc_rate: float = 0.8
    chroma_ac_rate: float = 0.1
    chroma_weights: tuple = (6, 2, 2, 1)
    pred16_weights: tuple = (3, 3, 3, 1)


class IntraStatisticsGenerator(SyntaxGenerator):
    """Draws MBs with the statistics of an encoder's intra output, without mb_qp_delta.

    It keeps the luma prediction modes of the slice by 4x4 cell, so that it knows the predicted
    mode of every block, and counts the modes that equal it.
    """

    def __init__(self, seed, width_mbs, height_mbs, statistics, depth_luma=8, depth_chroma=8, scaling=None):
        super().__init__(seed, width_mbs, height_mbs, depth_luma, depth_chroma, Profile(qp_delta_rate=0.0),
                         scaling, balanced_modes=False)
        self.statistics = statistics
        self.cell_modes = {}
        self.luma_modes = 0
        self.predicted_modes = 0

    def kinds(self, count):
        """count MB kinds in random order, each kind as near its share as whole MBs allow."""
        weights = self.statistics.kinds
        total = sum(weights.values())
        shares = {kind: count * weight / total for kind, weight in weights.items()}
        numbers = {kind: int(share) for kind, share in shares.items()}
        for kind in sorted(shares, key=lambda kind: numbers[kind] - shares[kind])[:count - sum(numbers.values())]:
            numbers[kind] += 1
        kinds = [kind for kind in weights for _ in range(numbers[kind])]
        self.rng.shuffle(kinds)
        return kinds

    def activity(self):
        spread = self.statistics.activity_spread
        return self.rng.lognormvariate(-spread * spread / 2, spread)

    def coded(self, rate, activity):
        return self.rng.random() < 1 - math.exp(-rate * activity)

    def magnitude(self):
        if self.rng.random() < self.statistics.one_share:
            return 1
        magnitude = 2
        while self.rng.random() < self.statistics.larger_ratio:
            magnitude += 1
        return magnitude

    def coded_levels(self, slots, mean, decay):
        """Levels of a coded block in scan order, at least one, mostly at the low frequencies."""
        levels = [0] * slots
        count = min(slots, 1 + int(self.rng.expovariate(1.0 / mean)))
        weights = [decay ** index for index in range(slots)]
        for _ in range(count):
            index = self.rng.choices(range(slots), weights=weights)[0]
            weights[index] = 0
            levels[index] = self.magnitude() * (1 if self.rng.random() < 0.5 else -1)
        return levels

    def weighted_mode(self, legal, weights):
        return self.rng.choices(legal, weights=[weights[mode] for mode in legal])[0]

    # LUMA MODES

    def predicted_mode(self, first_mb, column, row):
        """predIntraNxNPredMode of the block whose upper-left 4x4 cell is (column, row) in the picture."""
        modes = []
        for x, y in ((column - 1, row), (column, row - 1)):
            if x < 0 or y < 0 or x >= 4 * self.width or (y // 4) * self.width + x // 4 < first_mb:
                return 2
            modes.append(self.cell_modes.get((x, y), 2))
        return min(modes)

    def luma_mode(self, kind, first_mb, column, row, neighbours):
        legal = legal_modes(kind, *neighbours)
        predicted = self.predicted_mode(first_mb, column, row)
        others = [mode for mode in legal if mode != predicted]
        if predicted in legal and (not others or self.rng.random() < self.statistics.predicted_rate):
            mode = predicted
        else:
            mode = self.rng.choice(others)
        self.luma_modes += 1
        self.predicted_modes += mode == predicted
        return mode

    # MACROBLOCKS

    def macroblock(self, address, first_mb, transform_8x8_mode=True, kind=None):
        """One MB of kind '8x8' or '16x16', or else '4x4', as kinds() gives them."""
        statistics = self.statistics
        if kind == "8x8" and not transform_8x8_mode:
            kind = "4x4"
        left, top, topleft = self.availability(address, first_mb)
        mb_column = 4 * (address % self.width)
        mb_row = 4 * (address // self.width)
        activity = self.activity()
        mb = Macroblock()

        if kind == "16x16":
            mb.mb_type = I_16X16
            mb.pred16 = self.weighted_mode(legal_modes("16x16", left, top, topleft), statistics.pred16_weights)
            if self.coded(4 * statistics.coded_rate, activity):
                mb.luma_dc = self.coded_levels(16, statistics.levels * activity, statistics.decay)
            mb.luma = [self.coded_levels(15, statistics.levels * activity, statistics.decay)
                       if self.coded(statistics.coded_rate / 4, activity) else [0] * 15 for _ in range(16)]
            mb.cbp_luma = 15 if any(any(block) for block in mb.luma) else 0
            for row in range(4):
                for column in range(4):
                    self.cell_modes[(mb_column + column, mb_row + row)] = 2
        else:
            mb.mb_type = I_NXN
            mb.transform_8x8 = 1 if kind == "8x8" else 0
            mb.intra_modes = []
            if mb.transform_8x8:
                for block in range(4):
                    column, row = 2 * (block % 2), 2 * (block // 2)
                    mode = self.luma_mode("8x8", first_mb, mb_column + column, mb_row + row,
                                          block_neighbours(4 * column, 4 * row, left, top, topleft))
                    mb.intra_modes.append(mode)
                    for cell in ((0, 0), (1, 0), (0, 1), (1, 1)):
                        self.cell_modes[(mb_column + column + cell[0], mb_row + row + cell[1])] = mode
                    if self.coded(4 * statistics.coded_rate, activity):
                        mb.luma8x8[block] = self.coded_levels(64, 4 * statistics.levels * activity,
                                                              statistics.decay ** 0.25)
                        mb.cbp_luma |= 1 << block
            else:
                for block in range(16):
                    x, y = luma4x4_position(block)
                    mode = self.luma_mode("4x4", first_mb, mb_column + x // 4, mb_row + y // 4,
                                          block_neighbours(x, y, left, top, topleft))
                    mb.intra_modes.append(mode)
                    self.cell_modes[(mb_column + x // 4, mb_row + y // 4)] = mode
                    if self.coded(statistics.coded_rate, activity):
                        mb.luma[block] = self.coded_levels(16, statistics.levels * activity, statistics.decay)
                        mb.cbp_luma |= 1 << (block // 4)

        mb.chroma_mode = self.weighted_mode(legal_modes("chroma", left, top, topleft), statistics.chroma_weights)
        mb.chroma_dc = [self.coded_levels(8, statistics.levels * activity, statistics.decay)
                        if self.coded(statistics.chroma_dc_rate, activity) else [0] * 8 for _ in range(2)]
        mb.chroma_ac = [[self.coded_levels(15, statistics.levels * activity, statistics.decay)
                         if self.coded(statistics.chroma_ac_rate, activity) else [0] * 15 for _ in range(8)]
                        for _ in range(2)]
        if any(any(block) for plane in mb.chroma_ac for block in plane):
            mb.cbp_chroma = 2
        elif any(any(block) for block in mb.chroma_dc):
            mb.cbp_chroma = 1
        return mb
