"""Channel estimates for the test cases, including the review matrices as channels."""

import numpy as np

import ldl_model as lm

# Real 4x4 Hadamard, columns orthogonal
HADAMARD = np.array([[1, 1, 1, 1], [1, -1, 1, -1], [1, 1, -1, -1], [1, -1, -1, 1]])


def clip12(value):
    return int(max(-2048, min(2047, round(value))))


def from_complex(matrix):
    """A 4x4 complex array (antenna, stream) as the model's channel rows."""
    return [[(clip12(matrix[a, s].real), clip12(matrix[a, s].imag)) for s in range(4)] for a in range(4)]


def random_channel(rng, level):
    """Rayleigh channel with the given standard deviation per I and Q."""
    matrix = level * (rng.normal(size=(4, 4)) + 1j * rng.normal(size=(4, 4)))
    return from_complex(matrix)


def random_unitary(rng):
    z = rng.normal(size=(4, 4)) + 1j * rng.normal(size=(4, 4))
    q, r = np.linalg.qr(z)
    return q * (np.diag(r) / np.abs(np.diag(r)))


def spread_channel(rng, strongest, spread_db):
    """Nearly orthogonal streams with powers spread evenly over spread_db.

    strongest is the amplitude of the first stream per antenna. The columns
    of a random unitary keep small rounding residues between the streams."""
    powers_db = -np.linspace(0.0, spread_db, 4)
    amplitudes = strongest * 10.0 ** (powers_db / 20.0)
    unitary = random_unitary(rng)
    return from_complex(2.0 * unitary * amplitudes)


def hadamard_channel(amplitudes, phase=1 + 1j):
    """Exactly orthogonal streams: Hadamard columns times amplitude times phase."""
    matrix = HADAMARD * np.asarray(amplitudes, dtype=float) * phase
    return from_complex(matrix)


def correlated_pair(level, others=0):
    """Streams 0 and 1 at I = Q = level on every antenna with correlation 0.5.

    Streams 2 and 3 get amplitude others on vectors orthogonal to both."""
    matrix = np.zeros((4, 4), dtype=complex)
    value = complex(level, level)
    matrix[:, 0] = value
    matrix[:, 1] = [value, value, value, -value]
    matrix[:, 2] = np.array([1, -1, 0, 0]) * complex(others, others)
    matrix[:, 3] = np.array([1, 1, -2, 0]) * complex(others, others) / 2
    return from_complex(matrix)


# Review matrices as Gram words (shift 0 scale unless stated)

def words_from_matrix(matrix):
    """Gram words (Q3.12) of a real or complex Hermitian matrix in real units."""
    words = [0] * 16
    for k in range(4):
        words[k] = lm.sat(int(round(matrix[k][k].real * 4096)), 16)
    for (i, j), field in lm.LOWER_FIELDS.items():
        value = complex(matrix[i][j])
        words[field] = lm.sat(int(round(value.real * 4096)), 16)
        words[field + 1] = lm.sat(int(round(value.imag * 4096)), 16)
    return words


# The review's matrix scaled by 5/16, so every entry is an exact Gram word
DR2_SCALE = 5.0 / 16.0
DR2_MATRIX = np.array([[20, 0, 0, 3], [0, 20, 0, 0], [0, 0, 20, 2.4], [3, 0, 2.4, 1]])


def dr2_words():
    return words_from_matrix(DR2_MATRIX * DR2_SCALE)


def dr2_channel():
    """A channel whose Gram words at shift 0 and noise 0 are exactly dr2_words().

    Streams 0 and 1 sit alone on antennas 0 and 1. The complex entries of
    streams 2 and 3 on antennas 2 and 3 came from an integer search for exact
    sums within the rounding of the alignment shift."""
    return [
        [(640, 0), (0, 0), (0, 0), (96, 0)],
        [(0, 0), (640, 0), (0, 0), (0, 0)],
        [(0, 0), (0, 0), (417, 71), (74, 58)],
        [(0, 0), (0, 0), (64, 476), (43, 24)],
    ]


def dr3_words(coupling=0):
    """diag(M/2, M/2, M/512, M/512) with M = 2^15, plus an optional G32."""
    words = [16384, 16384, 64, 64] + [0] * 12
    words[lm.LOWER_FIELDS[(3, 2)]] = coupling
    return words


def dr3_channel(coupled=False):
    """Exactly dr3_words() at shift 0 and noise 0, or dr3_words(32) if coupled."""
    channel = [
        [(512, 0), (0, 0), (0, 0), (0, 0)],
        [(0, 0), (512, 0), (0, 0), (0, 0)],
        [(0, 0), (0, 0), (32, 0), (0, 0)],
        [(0, 0), (0, 0), (0, 0), (32, 0)],
    ]
    if coupled:
        channel[2][3] = (16, 0)
        channel[3][3] = (20, 19)
    return channel


def saturating_channel(noise):
    """Stream 1 is three times stream 0, sized so that with the given noise and
    shift 0 the words are A00 = 12000 and A10 = A11 = 32767 after saturation."""
    wanted = 12000 * 16 - noise
    best = None
    for first in range(200, 240):
        rest = wanted - 3 * first * first
        for i_part in range(200, 240):
            for q_part in range(0, 40):
                error = abs(i_part * i_part + q_part * q_part - rest)
                if best is None or error < best[0]:
                    best = (error, first, i_part, q_part)
    _, first, i_part, q_part = best
    column = [(first, 0), (first, 0), (first, 0), (i_part, q_part)]
    return [[column[a], (3 * column[a][0], 3 * column[a][1]), (0, 0), (0, 0)] for a in range(4)]


def dead_stream(channel, stream):
    return [[(0, 0) if s == stream else entry for s, entry in enumerate(row)] for row in channel]
