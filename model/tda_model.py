#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# tda_model.py: bit-exact reference of the accumulator's outputs
# -----------------------------------------------------------------------------

import math

# =============================================================================
# Sizes
# =============================================================================

COLUMNS     = 1024
LABELS      = 16
BINS        = 64
BIN_MAX     = 65535
COUNT_MAX   = (1 << 20) - 1
PAIR_MAX    = (1 << 20) - 1
COUNTER_MAX = 65535
MARKER      = 0xD5

BANK_LBP = 0
BANK_P0  = 1
BANK_P90 = 2

# Status counters of a view, in register order
COUNTER_NAMES = ["busy_pix", "discard", "small", "desc", "line_err", "off_evt"]

# =============================================================================
# LBP codes
# =============================================================================

def transitions(pattern):
    count = 0
    for k in range(8):
        if ((pattern >> k) & 1) != ((pattern >> ((k + 1) % 8)) & 1):
            count += 1
    return count


def lbp_code_table():
    table = [58] * 256
    code = 0
    for pattern in range(256):
        if transitions(pattern) <= 2:
            table[pattern] = code
            code += 1
    assert code == 58
    return table


LBP_CODE = lbp_code_table()


def lbp_pattern(window):
    """window[r][c]: r = 0 for line y-2, 2 for line y; c = 0 for column x-2."""
    center = window[1][1]
    neighbours = [
        window[1][2],  # east
        window[0][2],  # northeast
        window[0][1],  # north
        window[0][0],  # northwest
        window[1][0],  # west
        window[2][0],  # southwest
        window[2][1],  # south
        window[2][2],  # southeast
    ]
    pattern = 0
    for k, value in enumerate(neighbours):
        if value >= center:
            pattern |= 1 << k
    return pattern


def level(gray):
    return gray >> 5

# =============================================================================
# Arithmetic of the descriptor
# =============================================================================

def fraction(bin_value, count):
    if count == 0:
        return 0
    return min(255, (256 * bin_value) // count)


def fraction_nearest(bin_value, count):
    # First ECO revision: nearest integer, halves rounded up, limited to 255
    if count == 0:
        return 0
    return min(255, (512 * bin_value + count) // (2 * count))


def quotient(x, d, k):
    if d == 0:
        return 0
    e = d.bit_length()
    reciprocal = (1 << (24 + e)) // d
    assert (1 << 24) < reciprocal <= (1 << 25) or d == 1
    s = max(0, x.bit_length() - 26)
    x_short = x >> s
    return (x_short * reciprocal << (k + s)) >> (24 + e)


def log2_table():
    table = []
    for i in range(64):
        value = 256.0 * math.log2(1.0 + (2 * i + 1) / 128.0)
        # A tie would need an exact half, which no entry comes near
        assert abs(value - math.floor(value) - 0.5) > 1e-6
        table.append(math.floor(value + 0.5))
    return table


LOG2_TABLE = log2_table()


def log2_estimate(v):
    if v == 0:
        return 0
    e = v.bit_length() - 1
    i = ((v << 6) >> e) & 63
    return 256 * e + LOG2_TABLE[i]


def pair_sums(bins):
    count = 0
    contrast = 0
    energy = 0
    homogeneity = 0
    entropy = 0
    for reference in range(8):
        for current in range(8):
            c = bins[8 * reference + current]
            d = abs(reference - current)
            count += c
            contrast += d * d * c
            energy += c * c
            homogeneity += c * (65536 // (1 + d))
            entropy += c * log2_estimate(c)
    return count, contrast, energy, homogeneity, entropy


def features(bins):
    count, s_con, s_ene, s_hom, s_ent = pair_sums(bins)
    contrast = min(BIN_MAX, quotient(s_con, count, 10))
    energy = min(BIN_MAX, quotient(quotient(s_ene, count, 16), count, 0))
    homogeneity = min(BIN_MAX, quotient(s_hom, count, 0))
    entropy = min(BIN_MAX, max(0, log2_estimate(count) - quotient(s_ent, count, 0)))
    return count, (contrast, energy, homogeneity, entropy)


def feature_beat(values):
    beat = 0
    for index, value in enumerate(values):
        beat |= value << (16 * index)
    return beat


def descriptor(view, label, sequence, count, lbp, p0, p90, nearest=False):
    """The eleven beats of one descriptor, from the bins as read at the close."""
    header = MARKER << 56
    header |= view << 55
    header |= label << 48
    header |= count << 28
    if count == COUNT_MAX:
        header |= 1 << 26
    if max(p0) == BIN_MAX or max(p90) == BIN_MAX:
        header |= 1 << 25
    if max(lbp) == BIN_MAX:
        header |= 1 << 24
    header |= (sequence & 255) << 16
    beats = [header]

    normalize = fraction_nearest if nearest else fraction
    fractions = [normalize(b, count) for b in lbp[:59]]
    for beat_index in range(1, 8):
        beat = 0
        for i in range(8):
            beat |= fractions[8 * (beat_index - 1) + i] << (8 * i)
        beats.append(beat)

    count0, features0 = features(p0)
    count90, features90 = features(p90)
    beat = fractions[56] | (fractions[57] << 8) | (fractions[58] << 16)
    beat |= min(count0, PAIR_MAX) << 24
    beat |= min(count90, PAIR_MAX) << 44
    beats.append(beat)
    beats.append(feature_beat(features0))
    beats.append(feature_beat(features90))
    return beats

# =============================================================================
# One view: window, counting, labels and events
# =============================================================================

class Label:
    def __init__(self):
        self.clear()

    def clear(self):
        self.bins = [[0] * BINS for _ in range(3)]
        self.count = 0

    def add(self, other):
        for bank in range(3):
            for index in range(BINS):
                self.bins[bank][index] = min(BIN_MAX, self.bins[bank][index] + other.bins[bank][index])
        self.count = min(COUNT_MAX, self.count + other.count)


class View:
    """Events take effect at their transfer. Because a freed label is busy until
    its work ends and busy pixels are not counted, this gives the same bins as
    execution in order, and saturating sums do not depend on their order."""

    def __init__(self, index):
        self.index = index
        self.line1 = [0] * COLUMNS
        self.line2 = [0] * COLUMNS
        self.labels = [Label() for _ in range(LABELS)]
        self.counters = {name: 0 for name in COUNTER_NAMES}
        self.enabled = True
        self.cleared = False
        self.counting = False
        self.sol_seen = 0
        self.column = 0
        self.since_sol = 0
        self.left = [[0, 0], [0, 0], [0, 0]]
        self.first_sol = True

    def count(self, name):
        self.counters[name] = min(COUNTER_MAX, self.counters[name] + 1)

    def counting_lines(self):
        # Lines are checked once the view is on and its bank clear has ended
        return self.enabled and self.cleared

    def start_counting_after_clear(self):
        """Bank clear ended (reset or enable): count from the third line start."""
        for label in self.labels:
            label.clear()
        self.counting = False
        self.cleared = True
        self.sol_seen = 0
        self.first_sol = True

    def pixel(self, sol, gray, label, same_left, same_above, interior, busy_mask):
        if sol:
            if not self.first_sol and self.since_sol != COLUMNS and self.counting_lines():
                self.count("line_err")
            self.first_sol = False
            self.column = 0
            self.since_sol = 0
            self.left = [[0, 0], [0, 0], [0, 0]]
            self.sol_seen += 1
            if self.enabled and self.sol_seen >= 3:
                self.counting = True
            if not self.enabled:
                self.counting = False
        elif self.column == COLUMNS:
            # The column wraps, and only the 1,025th pixel since the line start counts
            if self.since_sol == COLUMNS and self.counting_lines():
                self.count("line_err")
            self.column = 0
        x = self.column
        above1 = self.line1[x]
        above2 = self.line2[x]
        window = [
            [self.left[0][0], self.left[0][1], above2],
            [self.left[1][0], self.left[1][1], above1],
            [self.left[2][0], self.left[2][1], gray],
        ]
        self.line2[x] = above1
        self.line1[x] = gray
        for row in range(3):
            self.left[row] = [self.left[row][1], window[row][2]]
        self.column += 1
        self.since_sol += 1

        if not self.counting:
            return
        if (busy_mask >> label) & 1:
            self.count("busy_pix")
            return
        target = self.labels[label]
        if interior:
            code = LBP_CODE[lbp_pattern(window)]
            target.bins[BANK_LBP][code] = min(BIN_MAX, target.bins[BANK_LBP][code] + 1)
            target.count = min(COUNT_MAX, target.count + 1)
        if same_left:
            pair = 8 * level(window[2][1]) + level(gray)
            target.bins[BANK_P0][pair] = min(BIN_MAX, target.bins[BANK_P0][pair] + 1)
        if same_above:
            pair = 8 * level(window[1][2]) + level(gray)
            target.bins[BANK_P90][pair] = min(BIN_MAX, target.bins[BANK_P90][pair] + 1)

    def event(self, close, a, b, busy_mask, min_count):
        """Returns the closed label's contents when a descriptor follows."""
        if not self.enabled:
            self.count("off_evt")
            return None
        busy_a = (busy_mask >> a) & 1
        busy_b = (busy_mask >> b) & 1
        if close:
            if busy_a:
                self.count("discard")
                return None
            closed = self.labels[a]
            contents = (a, closed.count, list(closed.bins[0]), list(closed.bins[1]), list(closed.bins[2]))
            closed.clear()
            if contents[1] >= min_count:
                return contents
            self.count("small")
            return None
        if a == b or busy_b:
            self.count("discard")
            return None
        if busy_a:
            self.count("discard")
        else:
            self.labels[a].add(self.labels[b])
        self.labels[b].clear()
        return None


class Block:
    def __init__(self):
        self.views = [View(0), View(1)]
        self.min_count = 1
        self.sequence = 0

    def close_descriptor(self, view, contents):
        label, count, lbp, p0, p90 = contents
        beats = descriptor(view, label, self.sequence, count, lbp, p0, p90)
        self.sequence = (self.sequence + 1) & 255
        self.views[view].count("desc")
        return beats
