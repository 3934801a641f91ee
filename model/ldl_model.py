#!/usr/bin/env python3
"""Bit-exact model of the LDL preprocessor data path."""

import numpy as np

from recip_table import recip, rne

ALIGNMENT = 4
TONES = 512
ANTENNAS = 4
STREAMS = 4
BEATS_PER_PACKET = TONES * ANTENNAS

# Swap list of the four-stream schedule, as the lower position k of (k, k+1)
SWAPS = (2, 1, 2, 0, 1, 2)

# Set index packed after this many swaps of the list
PACK_POINTS = {0: 0, 1: 1, 3: 2, 6: 3}

# Gram field of each lower-triangle entry (re, im)
LOWER_FIELDS = {(1, 0): 4, (2, 0): 6, (2, 1): 8, (3, 0): 10, (3, 1): 12, (3, 2): 14}

# Bit offset of each L entry in a set
L_OFFSETS = {(1, 0): 0, (2, 0): 32, (2, 1): 64, (3, 0): 96, (3, 1): 128, (3, 2): 160}
R_OFFSET = 192


def sat(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def usat(value, bits):
    return max(0, min((1 << bits) - 1, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# Sets that exist for each stream count
SETS = {1: (0,), 2: (0, 3), 3: (0, 2, 3), 4: (0, 1, 2, 3)}


# Gram accumulator

def gram_sums(channel, n):
    """Exact sums for one tone. channel[a][s] = (I, Q). Returns diag, lower."""
    diag = [0] * STREAMS
    lower = {key: [0, 0] for key in LOWER_FIELDS}
    for row in channel:
        h = [row[s] if s < n else (0, 0) for s in range(STREAMS)]
        for k in range(STREAMS):
            diag[k] += h[k][0] * h[k][0] + h[k][1] * h[k][1]
        for (i, j), sums in lower.items():
            sums[0] += h[i][0] * h[j][0] + h[i][1] * h[j][1]
            sums[1] += h[i][0] * h[j][1] - h[i][1] * h[j][0]
    return diag, lower


def gram_words(channel, n, noise, shift):
    """Return the 16 Gram words of one tone in field order."""
    diag, lower = gram_sums(channel, n)
    words = [0] * 16
    for k in range(STREAMS):
        words[k] = sat(rne(diag[k] + noise, ALIGNMENT + shift), 16)
    for key, field in LOWER_FIELDS.items():
        words[field] = sat(rne(lower[key][0], ALIGNMENT + shift), 16)
        words[field + 1] = sat(rne(lower[key][1], ALIGNMENT + shift), 16)
    return words


def pack_gram(words):
    value = 0
    for field, word in enumerate(words):
        value |= (word & 0xFFFF) << (16 * field)
    return value


def unpack_gram(value):
    return [to_signed(value >> (16 * field), 16) for field in range(16)]


def gram_matrix(words):
    """Gram words as a complex Hermitian matrix in real units (word / 4096)."""
    g = np.zeros((STREAMS, STREAMS), dtype=complex)
    for k in range(STREAMS):
        g[k, k] = words[k]
    for (i, j), field in LOWER_FIELDS.items():
        g[i, j] = complex(words[field], words[field + 1])
        g[j, i] = np.conj(g[i, j])
    return g / 4096.0


# Engine primitives

def prod(x, y, conj_x=False, conj_y=False):
    xr, xi = x[0], -x[1] if conj_x else x[1]
    yr, yi = y[0], -y[1] if conj_y else y[1]
    return sat(xr * yr - xi * yi, 32), sat(xr * yi + xi * yr, 32)


def _scaled(p, r):
    m, e = r
    return rne(p * m, 29 - e)


def msub(c, p, r):
    return sat(c[0] - _scaled(p[0], r), 16), sat(c[1] - _scaled(p[1], r), 16)


def madd(c, p, r):
    return sat(c[0] + _scaled(p[0], r), 16), sat(c[1] + _scaled(p[1], r), 16)


def scale(g, r):
    m, e = r
    return sat(rne(g[0] * m, 16 - e), 16), sat(rne(g[1] * m, 16 - e), 16)


def fmtr(r):
    m, e = r
    if e >= 5:
        return usat(m << (e - 5), 16)
    return usat(rne(m, 5 - e), 16)


class Engine:
    """Gram-form state of one tone: pivots d, entries g = L*d, reciprocals r."""

    def __init__(self, words, n):
        self.n = n
        self.d = [words[k] for k in range(STREAMS)]
        self.g = {key: (words[field], words[field + 1]) for key, field in LOWER_FIELDS.items()}
        self.r = [None] * STREAMS
        self.order = list(range(STREAMS))
        self.nonpositive = False

    def reciprocal(self, w):
        m, e, nonpositive = recip(w)
        self.nonpositive |= nonpositive
        return m, e

    def base_factor(self):
        n = self.n
        for k in range(n):
            self.r[k] = self.reciprocal(self.d[k])
            for i in range(k + 1, n):
                for j in range(k + 1, i + 1):
                    p = prod(self.g[(i, k)], self.g[(j, k)], False, True)
                    if i == j:
                        self.d[i] = msub((self.d[i], 0), p, self.r[k])[0]
                    else:
                        self.g[(i, j)] = msub(self.g[(i, j)], p, self.r[k])

    def swap(self, k):
        n = self.n
        g = self.g[(k + 1, k)]
        r_k = self.r[k]

        p = prod(g, g, False, True)
        d_k = madd((self.d[k + 1], 0), p, r_k)[0]
        r_k_new = self.reciprocal(d_k)
        d_k1 = msub((self.d[k], 0), p, r_k_new)[0]
        r_k1_new = self.reciprocal(d_k1)

        for i in range(k + 2, n):
            cross = prod(self.g[(i, k)], g, False, True)
            g_ik = madd(self.g[(i, k + 1)], cross, r_k)
            back = prod(g_ik, g, False, False)
            g_ik1 = msub(self.g[(i, k)], back, r_k_new)
            self.g[(i, k)] = g_ik
            self.g[(i, k + 1)] = g_ik1

        self.g[(k + 1, k)] = (g[0], sat(-g[1], 16))
        for j in range(k):
            self.g[(k, j)], self.g[(k + 1, j)] = self.g[(k + 1, j)], self.g[(k, j)]

        self.d[k], self.d[k + 1] = d_k, d_k1
        self.r[k], self.r[k + 1] = r_k_new, r_k1_new
        self.order[k], self.order[k + 1] = self.order[k + 1], self.order[k]

    def pack(self, index):
        n = self.n
        data = 0
        lower = {}
        for (i, j), offset in L_OFFSETS.items():
            if i < n:
                re, im = scale(self.g[(i, j)], self.r[j])
                lower[(i, j)] = (re, im)
                data |= ((re & 0xFFFF) | ((im & 0xFFFF) << 16)) << offset
        recips = []
        for k in range(n):
            value = fmtr(self.r[k])
            recips.append(value)
            data |= value << (R_OFFSET + 16 * k)
        return FactorSet(index, list(self.order[:n]), data, lower, recips, list(self.d[:n]))


class FactorSet:
    def __init__(self, index, order, data, lower, recips, pivots):
        self.index = index
        self.order = order
        self.perm = order[-1]
        self.data = data
        self.lower = lower
        self.recips = recips
        self.pivots = pivots

    def __repr__(self):
        return f"FactorSet(P{self.index}, order={self.order}, data={self.data:064x})"


def factor_tone(words, n):
    """Return (sets, nonpositive) for one tone's Gram words and stream count."""
    engine = Engine(words, n)
    engine.base_factor()
    sets = [engine.pack(0)]
    for done, k in enumerate(SWAPS, start=1):
        if k + 1 < n:
            engine.swap(k)
        index = PACK_POINTS.get(done)
        if index in SETS[n]:
            sets.append(engine.pack(index))
    return sets, engine.nonpositive


# Beats and packets

class Beat:
    def __init__(self, tone, antenna, streams, data):
        self.tone = tone
        self.antenna = antenna
        self.streams = streams
        self.data = data


def channel_to_data(row):
    """One antenna row [(I, Q)] * 4 as est_data."""
    data = 0
    for s, (i_part, q_part) in enumerate(row):
        data |= ((i_part & 0xFFF) | ((q_part & 0xFFF) << 12)) << (24 * s)
    return data


def data_to_channel(data):
    return [(to_signed(data >> (24 * s), 12), to_signed(data >> (24 * s + 12), 12)) for s in range(STREAMS)]


def packet_beats(channels, n):
    """channels[tone][antenna][stream] = (I, Q). Returns the 2048 beats in order."""
    beats = []
    for tone, channel in enumerate(channels):
        for antenna, row in enumerate(channel):
            beats.append(Beat(tone, antenna, n, channel_to_data(row)))
    return beats


def stream_count(raw):
    return raw if 1 <= raw <= 4 else 4


class PacketResult:
    def __init__(self):
        self.grams = []
        self.sets = []
        self.nonpositive = False
        self.sequence_error = False
        self.tone_nonpositive = []
        self.n = 0


def run_packet(beats, noise, shift):
    """Run one packet of 2048 beats with its configuration entry."""
    assert len(beats) == BEATS_PER_PACKET
    result = PacketResult()
    n = stream_count(beats[0].streams)
    result.n = n

    for tone in range(TONES):
        channel = []
        for antenna in range(ANTENNAS):
            beat = beats[tone * ANTENNAS + antenna]
            if beat.tone != tone or beat.antenna != antenna or beat.streams != n:
                result.sequence_error = True
            channel.append(data_to_channel(beat.data))

        words = gram_words(channel, n, noise, shift)
        sets, nonpositive = factor_tone(words, n)
        result.grams.append(words)
        result.sets.append(sets)
        result.tone_nonpositive.append(nonpositive)
        result.nonpositive |= nonpositive
    return result


# Floating-point check

def float_ldl(matrix):
    """Unit lower L and pivots d of a Hermitian matrix, without pivoting."""
    size = matrix.shape[0]
    a = matrix.astype(complex).copy()
    lower = np.eye(size, dtype=complex)
    pivots = np.zeros(size)
    for k in range(size):
        pivots[k] = a[k, k].real
        for i in range(k + 1, size):
            lower[i, k] = a[i, k] / pivots[k]
        for i in range(k + 1, size):
            for j in range(k + 1, size):
                a[i, j] -= lower[i, k] * pivots[k] * np.conj(lower[j, k])
    return lower, pivots


def permuted_gram(words, order):
    g = gram_matrix(words)
    return g[np.ix_(order, order)]


def set_fields(data, n):
    """Decode a set into L (complex, real units) and reciprocal words."""
    lower = np.eye(n, dtype=complex)
    lower_words = {}
    for (i, j), offset in L_OFFSETS.items():
        if i < n:
            re = to_signed(data >> offset, 16)
            im = to_signed(data >> (offset + 16), 16)
            lower_words[(i, j)] = (re, im)
            lower[i, j] = complex(re, im) / 8192.0
    recips = [(data >> (R_OFFSET + 16 * k)) & 0xFFFF for k in range(n)]
    return lower, lower_words, recips


# Tolerance of the floating-point check. It holds for a permuted Gram matrix
# with no saturated word, condition number at most CONDITION_BOUND and smallest
# eigenvalue at least EIGEN_FLOOR (real units), on fields that did not saturate.
CONDITION_BOUND = 100.0
EIGEN_FLOOR = 1.0 / 16
PIVOT_RELATIVE_TOLERANCE = 2.0 ** -6
PIVOT_ABSOLUTE_TOLERANCE = 2.0 ** -8
LOWER_TOLERANCE = 2.0 ** -5


def gram_saturated(words):
    return any(word in (32767, -32768) for word in words)


def well_conditioned(words, n):
    if gram_saturated(words):
        return False
    g = gram_matrix(words)[:n, :n]
    eigen = np.linalg.eigvalsh(g)
    return eigen[0] >= EIGEN_FLOOR and eigen[-1] / eigen[0] <= CONDITION_BOUND


class SetCheck:
    """Errors of one set against the float LDL, as fractions of the tolerance."""

    def __init__(self, pivots, pivots_ref, lower, lower_ref, saturated):
        self.pivots = pivots
        self.pivots_ref = pivots_ref
        self.lower = lower
        self.lower_ref = lower_ref
        self.saturated = saturated
        self.pivot_score = 0.0
        self.lower_score = 0.0
        for k, pivot in enumerate(pivots):
            if pivot is None:
                continue
            bound = PIVOT_RELATIVE_TOLERANCE * abs(pivots_ref[k]) + PIVOT_ABSOLUTE_TOLERANCE
            self.pivot_score = max(self.pivot_score, abs(pivot - pivots_ref[k]) / bound)
        for (i, j), value in lower.items():
            if value is None:
                continue
            bound = LOWER_TOLERANCE / abs(pivots_ref[j])
            self.lower_score = max(self.lower_score, abs(value - lower_ref[i, j]) / bound)

    @property
    def passed(self):
        return self.pivot_score <= 1.0 and self.lower_score <= 1.0


def check_set(words, factor_set, n):
    """Compare one packed set with a float LDL of the permuted Gram matrix.

    Pivots come from the reciprocal fields (D = 4096 / R) and L from the Q2.13
    fields. Saturated fields are left out and reported."""
    target = permuted_gram(words, factor_set.order)[:n, :n]
    lower_ref, pivots_ref = float_ldl(target)
    lower, lower_words, recips = set_fields(factor_set.data, n)

    saturated = []
    pivots = []
    for k in range(n):
        if recips[k] == 0xFFFF:
            saturated.append(f"R{k}")
            pivots.append(None)
        else:
            pivots.append(4096.0 / recips[k])

    values = {}
    for (i, j), (re, im) in lower_words.items():
        if re in (32767, -32768) or im in (32767, -32768):
            saturated.append(f"L{i}{j}")
            values[(i, j)] = None
        else:
            values[(i, j)] = lower[i, j]
    return SetCheck(pivots, pivots_ref, values, lower_ref, saturated)


def set_beat(tone, factor_set):
    """The output beat as the 288-bit word {perm, tone, data} of the case files."""
    return (factor_set.perm << 272) | (tone << 256) | factor_set.data
