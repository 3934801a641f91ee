#!/usr/bin/env python3
"""Writes the engine testbench vectors, tests/cases/engine_*.hex, from the reference model."""

import argparse
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / 'model'))

import channels  # noqa: E402
import ldl_model as lm  # noqa: E402
from recip_table import recip  # noqa: E402

CASES = ('random', 'review', 'extremes')


class RecipCounter:
    """Counts the reciprocals of pivots at or below zero, as the engine flags them."""

    def __init__(self):
        self.count = 0

    def __call__(self, w):
        m, e, nonpositive = recip(w)
        self.count += int(nonpositive)
        return m, e, nonpositive


def random_tones(rng, count):
    tones = []
    for tone in range(count):
        n = int(rng.integers(1, 5)) if tone % 5 else 4
        level, shift = [(60, 0), (300, 4), (900, 7)][int(rng.integers(0, 3))]
        shift = max(0, shift - int(rng.integers(0, 2)))
        noise = int(rng.integers(0, 20000))
        channel = channels.random_channel(rng, level)
        tones.append((n, lm.gram_words(channel, n, noise, shift)))
    return tones


def review_tones(rng):
    """The review's matrices and channels, each for four streams and fewer."""
    words = [channels.dr2_words(), lm.gram_words(channels.dr2_channel(), 4, 0, 0),
             channels.dr3_words(), channels.dr3_words(32),
             lm.gram_words(channels.dr3_channel(), 4, 0, 0),
             lm.gram_words(channels.dr3_channel(coupled=True), 4, 0, 0)]
    for stream in range(4):
        channel = channels.dead_stream(channels.random_channel(rng, 400), stream)
        words.append(lm.gram_words(channel, 4, 0, 0))
    for shift in (0, 7):
        for level in (1024, 2047):
            words.append(lm.gram_words(channels.correlated_pair(level, 300), 4, 0, shift))
    for noise in (0, 30000):
        words.append(lm.gram_words(channels.saturating_channel(noise), 4, noise, 0))
    for spread in (18, 27):
        words.append(lm.gram_words(channels.spread_channel(rng, 1800, spread), 4, 100, 3))
    words.append(lm.gram_words(channels.hadamard_channel([1500, 700, 200, 40]), 4, 10, 2))
    tones = []
    for word_list in words:
        for n in (4, 3, 2, 1):
            tones.append((n, word_list))
    return tones


def extreme_tones(rng, count):
    """Gram words outside any channel's reach: full-scale, negative and zero pivots."""
    tones = []
    corners = [-32768, -32767, -1, 0, 1, 32767]
    for tone in range(count):
        n = (4, 4, 3, 2, 1)[tone % 5]
        if tone % 3 == 0:
            words = [int(rng.choice(corners)) for _ in range(16)]
        else:
            words = [int(v) for v in rng.integers(-32768, 32768, size=16)]
        if tone % 4 == 1:
            for k in range(4):
                words[k] = abs(words[k]) if words[k] != -32768 else 32767
        tones.append((n, words))
    return tones


def expected_sets(tones):
    counter = RecipCounter()
    lm.recip = counter
    sets = []
    for tone, (n, words) in enumerate(tones):
        for factor_set in lm.factor_tone(words, n)[0]:
            sets.append((tone, factor_set, n))
    return sets, counter.count


def write_case(name, tones):
    sets, nonpositive = expected_sets(tones)
    cases = ROOT / 'tests' / 'cases'
    with open(cases / ('engine_%s.in.hex' % name), 'w') as handle:
        handle.write('%068x\n' % len(tones))
        for tone, (n, words) in enumerate(tones):
            handle.write('%068x\n' % ((n << 265) | (tone << 256) | lm.pack_gram(words)))
    with open(cases / ('engine_%s.out.hex' % name), 'w') as handle:
        handle.write('%068x\n' % ((len(sets) << 32) | nonpositive))
        for tone, factor_set, n in sets:
            last = factor_set.index == lm.SETS[n][-1]
            word = ((int(last) << 269) | (factor_set.perm << 267) | (factor_set.index << 265)
                    | (tone << 256) | factor_set.data)
            handle.write('%068x\n' % word)
    return len(tones), len(sets), nonpositive


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--seed', type=int, default=7)
    args = parser.parse_args()
    rng = np.random.default_rng(args.seed)
    generated = {
        'random': random_tones(rng, 300),
        'review': review_tones(rng),
        'extremes': extreme_tones(rng, 200),
    }
    for name in CASES:
        tones, sets, nonpositive = write_case(name, generated[name])
        print('engine_%s: %d tones, %d sets, %d reciprocals of pivots <= 0' % (name, tones, sets, nonpositive))
    return 0


if __name__ == '__main__':
    sys.exit(main())
