#!/usr/bin/env python3
"""Write the testbench vectors of tests/cases from the bit-exact model."""

import argparse
import sys
from pathlib import Path

import numpy as np

import channels
import ldl_model as lm

NOISE_MAX = (1 << 24) - 1


class Packet:
    def __init__(self, tones, n, noise, shift):
        self.tones = tones
        self.n = n
        self.noise = noise
        self.shift = shift
        self.beats = lm.packet_beats(tones, n)


# Channel sets

def regular_tones(rng, level, n, noise, shift):
    """Rayleigh tones, drawn again while any word or packed field would saturate."""
    tones = []
    while len(tones) < lm.TONES:
        channel = channels.random_channel(rng, level)
        words = lm.gram_words(channel, n, noise, shift)
        sets, nonpositive = lm.factor_tone(words, n)
        if lm.gram_saturated(words) or nonpositive or any(_set_saturated(s, n) for s in sets):
            continue
        tones.append(channel)
    return tones


def _set_saturated(factor_set, n):
    _, lower_words, recips = lm.set_fields(factor_set.data, n)
    fields = [value for pair in lower_words.values() for value in pair]
    return 0xFFFF in recips or 32767 in fields or -32768 in fields


def scaled(channel, factor):
    return [[(channels.clip12(i * factor), channels.clip12(q * factor)) for i, q in row] for row in channel]


def reciprocal_edge_tones():
    """Two tones of orthogonal streams, one antenna each, at shift 0 and noise 0.

    Every pivot of the first is 256, whose reciprocal 16.0 is one LSB above the
    largest word and saturates to 0xFFFF. Every pivot of the second is 257,
    which gives 0xFF00, the largest reciprocal word that any pivot reaches
    without saturating."""
    return [
        [[entry if stream == antenna else (0, 0) for stream in range(4)] for antenna in range(4)]
        for entry in ((64, 0), (64, 4))
    ]


def _solve_square(low, high):
    """A sample (I, Q), I from the top down, with I^2 + Q^2 in [low, high]."""
    for i_part in range(2047, -1, -1):
        if high - i_part * i_part < 0:
            continue
        q_part = int(np.ceil(np.sqrt(max(low - i_part * i_part, 0))))
        if q_part <= 2047 and i_part * i_part + q_part * q_part <= high:
            return i_part, q_part
    return None


def _raw_word(channel, field):
    """Gram word of one field at shift 0 and noise 0, rounded but not clamped."""
    diag, lower = lm.gram_sums(channel, lm.STREAMS)
    if field < lm.STREAMS:
        return lm.rne(diag[field], lm.ALIGNMENT)
    key = next(key for key, first in lm.LOWER_FIELDS.items() if field in (first, first + 1))
    return lm.rne(lower[key][field - lm.LOWER_FIELDS[key]], lm.ALIGNMENT)


def _clamp_shows(channel, field):
    words = lm.gram_words(channel, lm.STREAMS, 0, 0)
    clamped = list(words)
    clamped[field] = 32767 if words[field] > 0 else -32768
    sets, _ = lm.factor_tone(words, lm.STREAMS)
    clamped_sets, _ = lm.factor_tone(clamped, lm.STREAMS)
    return [s.data for s in sets] != [s.data for s in clamped_sets]


def clamp_edge_tones():
    """28 tones at shift 0 and noise 0, each with one Gram word one LSB inside a bound.

    The word is 32766 for the four diagonals and for each off-diagonal field,
    and -32767 for each off-diagonal field. Each tone is drawn until clamping
    that word onto the bound would change one of its factor sets. A diagonal
    comes from a Rayleigh channel at 200 LSB whose stream has its own antenna
    solved for the word. An off-diagonal word comes from two streams that carry
    the same samples of magnitude 362 (4 * 362^2 / 16 is near 32767), one
    turned so that the word lies on its axis, with the other streams at 20 LSB,
    and the column stream's sample on antenna 0 moved by a few LSB onto the
    word."""
    rng = np.random.default_rng(8)
    tones = []
    targets = [(field, 32766) for field in range(lm.STREAMS)]
    targets += [(field, word) for field in range(lm.STREAMS, 16) for word in (32766, -32767)]
    for field, word in targets:
        while True:
            draw = rng.normal(size=(4, 4)) + 1j * rng.normal(size=(4, 4))
            if field < lm.STREAMS:
                channel = channels.from_complex(200 * draw)
                rest = sum(i * i + q * q for a, row in enumerate(channel) for s, (i, q) in enumerate(row)
                           if s == field and a != field)
                sample = _solve_square(16 * word - 8 - rest, 16 * word + 8 - rest)
                if sample is None:
                    continue
                channel[field][field] = sample
            else:
                key = next(key for key, first in lm.LOWER_FIELDS.items() if field in (first, first + 1))
                row, column = key
                turn = (1 if word > 0 else -1) * (1j if field % 2 else 1)
                matrix = 20 * draw
                matrix[:, column] = 362 * np.exp(2j * np.pi * rng.uniform(size=4))
                matrix[:, row] = matrix[:, column] * np.conj(turn)
                channel = channels.from_complex(matrix)
                need = 16 * (word - _raw_word(channel, field))
                i_row, q_row = channel[0][row]
                steps = [(d_i, d_q) for d_i in range(-30, 31) for d_q in range(-30, 31)
                         if abs((i_row * d_q - q_row * d_i if field % 2 else i_row * d_i + q_row * d_q) - need) <= 6]
                if not steps:
                    continue
                i_column, q_column = channel[0][column]
                channel[0][column] = (channels.clip12(i_column + steps[0][0]), channels.clip12(q_column + steps[0][1]))
            if _raw_word(channel, field) == word and _clamp_shows(channel, field):
                tones.append(channel)
                break
    return tones


def single_break_packets():
    """Five packets with one kind of rule break each, all raising sequence_error.

    Tone alone (beat 601 of tone 150 says tone 214), antenna alone (beat 1202
    of tone 300 says antenna 0), a stream count of 3 on beat 900 of a
    two-stream packet, a first beat with stream count 0 and 4 on the others,
    and stream count 5 on every beat. The last two run with four streams."""
    rng = np.random.default_rng(7)
    packets = []
    for n in (4, 4, 2, 4, 4):
        level = 350 if n == 4 else 500
        noise = 98304 if n == 4 else 65536
        packets.append(Packet(regular_tones(rng, level, n, noise, 4), n, noise, 4))
    packets[0].beats[601].tone = 214
    packets[1].beats[1202].antenna = 0
    packets[2].beats[900].streams = 3
    packets[3].beats[0].streams = 0
    for beat in packets[4].beats:
        beat.streams = 5
    return packets


def extreme_tones(rng, shift):
    """Review matrices, range corners and their random variants for one packet.

    Shift 0 takes the review matrices at their exact words. At shift 7 the same
    channels are scaled by 3, which keeps them in 12 bits and gives Gram words
    of 9/128 of the shift-0 ones."""
    gain = 1 if shift == 0 else 3
    quiet = 120 if shift == 0 else 1000
    strongest = 180 if shift == 0 else 1400
    zero = [[(0, 0)] * 4 for _ in range(4)]

    fixed = [
        scaled(channels.dr2_channel(), gain),
        scaled(channels.dr3_channel(), gain),
        scaled(channels.dr3_channel(coupled=True), gain),
    ]
    fixed += [channels.dead_stream(channels.random_channel(rng, quiet), stream) for stream in range(4)]
    fixed += [
        channels.saturating_channel(0),
        channels.correlated_pair(1024, others=300),
        channels.correlated_pair(2047, others=600),
        channels.hadamard_channel([2047] * 4),
        channels.hadamard_channel([2047, 1024, 256, 64]),
        [[(-2048, -2048)] * 4 for _ in range(4)],
        [[(2047, -2048)] * 4 for _ in range(4)],
        zero,
        channels.spread_channel(rng, strongest, 18),
        channels.spread_channel(rng, strongest, 27),
    ]

    tones = list(fixed)
    while len(tones) < lm.TONES:
        kind = len(tones) % 6
        if kind == 0:
            tones.append(channels.dead_stream(channels.random_channel(rng, quiet), int(rng.integers(0, 4))))
        elif kind == 1:
            tones.append(channels.spread_channel(rng, strongest, float(rng.uniform(12, 30))))
        elif kind == 2:
            tones.append(channels.random_channel(rng, float(rng.uniform(0.3, 3.0)) * quiet))
        elif kind == 3:
            tones.append(channels.random_channel(rng, 1200))
        elif kind == 4:
            level = int(rng.integers(1, 2048))
            tones.append(channels.correlated_pair(level, others=int(rng.integers(0, level + 1))))
        else:
            signs = rng.choice([-1, 1], size=(4, 4))
            tones.append(channels.from_complex(signs * complex(2047, -2047) * rng.uniform(0.5, 1.0, size=(4, 4))))

    # The clamp-edge and reciprocal-edge tones replace the last 30 drawn ones
    # rather than shorten the draw, which keeps the second packet's random
    # tones independent of them.
    if shift == 0:
        tones[-30:-2] = clamp_edge_tones()
        tones[-2:] = reciprocal_edge_tones()
    return tones


# Cases

def build_cases():
    cases = {}

    rng = np.random.default_rng(2024)
    tones = regular_tones(rng, 350, 4, 98304, 4)
    cases["workload"] = [Packet(tones, 4, 98304, 4)]

    rng = np.random.default_rng(2)
    tones = regular_tones(rng, 500, 2, 65536, 4)
    cases["two_stream"] = [Packet(tones, 2, 65536, 4)]

    rng = np.random.default_rng(3)
    mixed = []
    for n, level, noise, shift in ((3, 300, 40000, 3), (1, 900, 200000, 5), (4, 200, 20000, 2)):
        tones = regular_tones(rng, level, n, noise, shift)
        mixed.append(Packet(tones, n, noise, shift))
    cases["mixed"] = mixed

    rng = np.random.default_rng(6)
    cases["extremes"] = [
        Packet(extreme_tones(rng, 0), 4, 0, 0),
        Packet(extreme_tones(rng, 7), 4, NOISE_MAX, 7),
    ]

    cases["single_breaks"] = single_break_packets()

    rng = np.random.default_rng(5)
    tones = regular_tones(rng, 350, 4, 98304, 4)
    broken = Packet(tones, 4, 98304, 4)
    broken.beats[1].antenna = 3
    broken.beats[401].tone = 99
    broken.beats[1000].streams = 2
    broken.beats[1533].streams = 0
    broken.beats[2047].tone = 0
    tones = regular_tones(rng, 500, 2, 65536, 4)
    cases["rule_breaks"] = [broken, Packet(tones, 2, 65536, 4)]
    return cases


def beat_line(beat):
    value = (beat.streams << 120) | (beat.antenna << 112) | (beat.tone << 96) | beat.data
    return f"{value:032x}"


def write_case(folder, name, packets):
    cfg_lines, in_lines, out_lines, flag_lines = [], [], [], []
    summary = {"sets": 0, "saturated_sets": 0, "checked": 0, "worst": 0.0}
    for packet in packets:
        cfg_lines.append(f"{(packet.shift << 24) | packet.noise:07x}")
        in_lines += [beat_line(beat) for beat in packet.beats]
        result = lm.run_packet(packet.beats, packet.noise, packet.shift)
        for tone, (words, sets) in enumerate(zip(result.grams, result.sets)):
            for factor_set in sets:
                out_lines.append(f"{lm.set_beat(tone, factor_set):072x}")
                summary["sets"] += 1
                if _set_saturated(factor_set, result.n):
                    summary["saturated_sets"] += 1
                if lm.well_conditioned(words, result.n):
                    check = lm.check_set(words, factor_set, result.n)
                    if not check.saturated:
                        summary["checked"] += 1
                        summary["worst"] = max(summary["worst"], check.pivot_score, check.lower_score)
        flag_lines.append(f"{int(result.nonpositive) | (int(result.sequence_error) << 1):02x}")

    for suffix, lines in (("cfg", cfg_lines), ("in", in_lines), ("out", out_lines), ("flags", flag_lines)):
        (folder / f"{name}.{suffix}.hex").write_text("\n".join(lines) + "\n")
    return summary, flag_lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=str(Path(__file__).resolve().parents[1] / "tests" / "cases"))
    args = parser.parse_args()
    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)

    failed = False
    for name, packets in build_cases().items():
        summary, flags = write_case(folder, name, packets)
        print(
            f"{name:12s} packets {len(packets)} sets {summary['sets']:5d} "
            f"saturated {summary['saturated_sets']:4d} float-checked {summary['checked']:5d} "
            f"worst score {summary['worst']:.3f} flags {' '.join(flags)}"
        )
        if summary["worst"] > 1.0:
            failed = True
    if failed:
        print("FAIL: a set is outside the float tolerance", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
