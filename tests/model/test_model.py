"""Tests of the bit-exact model against hand figures and a float LDL."""

import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import channels  # noqa: E402
import ldl_model as lm  # noqa: E402
import recip_table  # noqa: E402


def check_all(words, sets, n):
    """Float-check every set, returning the checks."""
    checks = [lm.check_set(words, factor_set, n) for factor_set in sets]
    for factor_set, check in zip(sets, checks):
        assert check.passed, (factor_set, check.pivot_score, check.lower_score)
    return checks


def internal_pivot_scores(words, factor_set, n, skip=()):
    """Engine pivot words against the float LDL, as fractions of the tolerance."""
    target = lm.permuted_gram(words, factor_set.order)[:n, :n]
    _, pivots_ref = lm.float_ldl(target)
    scores = []
    for k in range(n):
        if factor_set.order[k] in skip:
            continue
        bound = lm.PIVOT_RELATIVE_TOLERANCE * abs(pivots_ref[k]) + lm.PIVOT_ABSOLUTE_TOLERANCE
        scores.append(abs(factor_set.pivots[k] / 4096.0 - pivots_ref[k]) / bound)
    return scores


# Reciprocal

def test_reciprocal_bound():
    seed_error, mantissa_error, ok = recip_table.check_bounds()
    assert ok, (seed_error, mantissa_error)


def test_reciprocal_package_current(tmp_path):
    generated = tmp_path / "ldl_recip_table_pkg.sv"
    recip_table.write_package(generated)
    committed = Path(__file__).resolve().parents[2] / "rtl" / "ldl_recip_table_pkg.sv"
    assert generated.read_text() == committed.read_text()


def test_reciprocal_edges():
    assert recip_table.recip(0) == (0x8000, 14, True)
    assert recip_table.recip(-7) == (0x8000, 14, True)
    assert recip_table.recip(1) == (0x8000, 14, False)
    assert recip_table.recip(16384) == (0x8000, 0, False)
    m, e, _ = recip_table.recip(32767)
    assert (m, e) == (0x4001, 0)
    m, e, _ = recip_table.recip(3 * 4096)
    assert e == 1 and abs(m - round(2 ** 29 / (3 * 4096 * 2))) <= 1


# Engine primitives

def test_primitives_by_hand():
    assert lm.prod((3, 4), (5, -2), False, True) == (7, 26)
    assert lm.prod((3, 4), (5, -2), True, False) == (7, -26)
    assert lm.prod((-32768, -32768), (-32768, -32768), False, True) == (2 ** 31 - 1, 0)

    # r = 0x8000 * 2^-17 and P / 2^14 at 1.5, 2.5 and -1.5 round to even
    assert lm.msub((10, 10), (3 << 13, 5 << 13), (0x8000, 0)) == (8, 8)
    assert lm.madd((10, 10), (-3 << 13, 3 << 13), (0x8000, 0)) == (8, 12)
    assert lm.madd((32000, 0), (2 ** 31 - 1, 0), (0x8000, 14)) == (32767, 0)
    assert lm.msub((-32000, 0), (2 ** 31 - 1, 0), (0x8000, 14)) == (-32768, 0)

    assert lm.scale((4096, -4096), (0x8000, 0)) == (2048, -2048)
    assert lm.scale((3, 0), (0x8000, 14)) == (24576, 0)
    assert lm.scale((30000, 0), (0x8000, 14)) == (32767, 0)

    assert lm.fmtr((0x4001, 0)) == 512
    assert lm.fmtr((0x4010, 0)) == 512
    assert lm.fmtr((0x4030, 0)) == 514
    assert lm.fmtr((0x4000, 5)) == 16384
    assert lm.fmtr((0x8000, 14)) == 65535


def test_two_stream_tone_by_hand():
    # G = [[2, 1], [1, 2]]: d1 = 1.5, L10 = 0.5, and the swap gives the same figures
    words = [8192, 8192, 0, 0, 4096, 0] + [0] * 10
    sets, nonpositive = lm.factor_tone(words, 2)
    assert not nonpositive
    expected = 4096 | (2048 << 192) | (2731 << 208)
    assert [(s.order, s.pivots, s.data) for s in sets] == [
        ([0, 1], [8192, 6144], expected),
        ([1, 0], [8192, 6144], expected),
    ]


# Gram accumulator and layouts

def test_gram_words_by_hand():
    channel = [[(160, 320), (240, 320), (1, 2), (0, 0)]] + [[(0, 0)] * 4] * 3
    words = lm.gram_words(channel, 2, 0, 0)
    assert words[0] == (160 * 160 + 320 * 320) // 16
    assert words[1] == (240 * 240 + 320 * 320) // 16
    assert words[4] == (160 * 240 + 320 * 320) // 16
    assert words[5] == (240 * 320 - 320 * 160) // 16
    assert words[2] == 0 and words[8] == 0

    # ties round to even: 24/16 = 1.5 gives 2, 40/16 = 2.5 gives 2, -24/16 gives -2
    tie = [[(0, 0), (0, 0), (0, 0), (0, 0)]] * 4
    assert lm.gram_words(tie, 4, 24, 0)[0] == 2
    assert lm.gram_words(tie, 4, 40, 0)[0] == 2
    assert lm.gram_words(tie, 4, 56, 0)[0] == 4
    negative = [[(4, 0), (-6, 0), (0, 0), (0, 0)]] + [[(0, 0)] * 4] * 3
    assert lm.gram_words(negative, 2, 0, 0)[4] == -2

    # shift, noise and saturation
    loud = [[(2047, 2047)] * 4] * 4
    assert lm.gram_words(loud, 4, 0, 0)[0] == 32767
    assert lm.gram_words(loud, 4, 0, 7)[0] == lm.rne(4 * 2 * 2047 * 2047, 11)
    assert lm.gram_words(tie, 4, 4096 * 16, 0)[3] == 4096


def test_unused_streams_ignored():
    rng = np.random.default_rng(11)
    channel = channels.random_channel(rng, 400)
    zeroed = [[entry if s < 2 else (0, 0) for s, entry in enumerate(row)] for row in channel]
    assert lm.gram_words(channel, 2, 100, 2) == lm.gram_words(zeroed, 2, 100, 2)
    assert lm.gram_words(channel, 2, 100, 2)[8:16] == [0] * 8


def test_gram_packing():
    words = list(range(-8, 8))
    value = lm.pack_gram(words)
    assert (value >> 64) & 0xFFFF == words[4] & 0xFFFF
    assert value >> 240 == words[15] & 0xFFFF
    assert lm.unpack_gram(value) == words


def test_sets_and_orders():
    rng = np.random.default_rng(2)
    expected = {
        4: [(0, [0, 1, 2, 3]), (1, [0, 1, 3, 2]), (2, [0, 3, 2, 1]), (3, [3, 2, 1, 0])],
        3: [(0, [0, 1, 2]), (2, [0, 2, 1]), (3, [2, 1, 0])],
        2: [(0, [0, 1]), (3, [1, 0])],
        1: [(0, [0])],
    }
    for n, table in expected.items():
        words = lm.gram_words(channels.random_channel(rng, 300), n, 5000, 2)
        sets, _ = lm.factor_tone(words, n)
        assert [(s.index, s.order) for s in sets] == table
        assert [s.perm for s in sets] == [order[-1] for _, order in table]


def test_set_layout():
    words = channels.dr2_words()
    sets, _ = lm.factor_tone(words, 4)
    last = sets[3]
    data = last.data
    assert data & 0xFFFF == last.lower[(1, 0)][0] & 0xFFFF
    assert (data >> 16) & 0xFFFF == last.lower[(1, 0)][1] & 0xFFFF
    assert (data >> 160) & 0xFFFF == last.lower[(3, 2)][0] & 0xFFFF
    assert [(data >> (192 + 16 * k)) & 0xFFFF for k in range(4)] == last.recips
    assert abs(lm.to_signed(data, 16) - round(2.4 * 8192)) <= 2

    beat = lm.set_beat(300, last)
    assert beat >> 272 == 0 and (beat >> 256) & 0x1FF == 300

    n = 2
    small = lm.gram_words(channels.random_channel(np.random.default_rng(4), 300), n, 5000, 2)
    for factor_set in lm.factor_tone(small, n)[0]:
        assert (factor_set.data >> 32) & ((1 << 160) - 1) == 0
        assert factor_set.data >> 224 == 0


# Float check on random channels

@pytest.mark.parametrize("n", [1, 2, 3, 4])
def test_float_check_random(n):
    rng = np.random.default_rng(100 + n)
    checked = 0
    while checked < 150:
        level = rng.uniform(150, 700)
        shift = int(rng.integers(0, 8))
        channel = channels.random_channel(rng, level)
        noise = int(level * level * rng.uniform(0.5, 4))
        words = lm.gram_words(channel, n, noise, shift)
        if not lm.well_conditioned(words, n):
            continue
        sets, nonpositive = lm.factor_tone(words, n)
        assert not nonpositive
        for check in check_all(words, sets, n):
            assert not check.saturated
        checked += 1


# Review cases

def test_dr2_stream0_last():
    words = lm.gram_words(channels.dr2_channel(), 4, 0, 0)
    assert words == channels.dr2_words()
    sets, nonpositive = lm.factor_tone(words, 4)
    assert not nonpositive

    # stream 0 last: pivots 14.24 and 7.3596 and L10 = 2.4 at the review's scale
    last = sets[3]
    assert last.order == [3, 2, 1, 0]
    check = lm.check_set(words, last, 4)
    assert check.passed and not check.saturated
    scale = channels.DR2_SCALE
    np.testing.assert_allclose(check.pivots_ref[1] / scale, 14.24, rtol=1e-9)
    np.testing.assert_allclose(check.pivots_ref[3] / scale, 11 - 7.2 ** 2 / 14.24, rtol=1e-9)
    assert abs(check.lower[(1, 0)] - 2.4) <= lm.LOWER_TOLERANCE / check.pivots_ref[0]
    assert abs(4096.0 / last.recips[1] / scale - 14.24) < 14.24 * 2 ** -8
    assert abs(4096.0 / last.recips[3] / scale - 7.3596) < 7.3596 * 2 ** -8

    # the swap (2,3) has l' = 4.364, beyond Q2.13, in the sets where it is packed
    assert "L32" in lm.check_set(words, sets[1], 4).saturated
    assert lm.check_set(words, sets[0], 4).passed


def test_dr3_diagonal():
    words = lm.gram_words(channels.dr3_channel(), 4, 0, 0)
    assert words == channels.dr3_words()
    sets, nonpositive = lm.factor_tone(words, 4)
    assert not nonpositive
    for factor_set in sets:
        assert factor_set.pivots == [words[s] for s in factor_set.order]
        for stream, recip in zip(factor_set.order, factor_set.recips):
            assert recip == (1024 if stream < 2 else 0xFFFF)


def test_dr3_coupled_small_pivots():
    words = lm.gram_words(channels.dr3_channel(coupled=True), 4, 0, 0)
    assert words == channels.dr3_words(32)
    sets, _ = lm.factor_tone(words, 4)

    # d'3 of the first swap takes |g|^2 / d of a few LSB of the Gram word
    assert sets[1].pivots[2:] == [64, 48]
    for factor_set in sets:
        assert max(internal_pivot_scores(words, factor_set, 4)) <= 1.0
        assert lm.check_set(words, factor_set, 4).passed


@pytest.mark.parametrize("dead", [0, 1, 2, 3])
def test_dr4_dead_stream(dead):
    rng = np.random.default_rng(40 + dead)
    while True:
        channel = channels.dead_stream(channels.random_channel(rng, 500), dead)
        words = lm.gram_words(channel, 4, 0, 3)
        healthy = [s for s in range(4) if s != dead]
        sub = lm.gram_matrix(words)[np.ix_(healthy, healthy)]
        eigen = np.linalg.eigvalsh(sub)
        if eigen[0] >= lm.EIGEN_FLOOR and eigen[-1] / eigen[0] <= lm.CONDITION_BOUND:
            break
    sets, nonpositive = lm.factor_tone(words, 4)
    assert nonpositive

    by_order = {}
    for factor_set in sets:
        position = factor_set.order.index(dead)
        assert factor_set.pivots[position] == 0
        assert factor_set.recips[position] == 0xFFFF
        for (i, j), value in factor_set.lower.items():
            if position in (i, j):
                assert value == (0, 0)

        # the healthy streams against a float LDL without the dead one
        keep = [k for k in range(4) if k != position]
        order = [factor_set.order[k] for k in keep]
        target = lm.gram_matrix(words)[np.ix_(order, order)]
        lower_ref, pivots_ref = lm.float_ldl(target)
        for a, k in enumerate(keep):
            pivot = 4096.0 / factor_set.recips[k]
            bound = lm.PIVOT_RELATIVE_TOLERANCE * pivots_ref[a] + lm.PIVOT_ABSOLUTE_TOLERANCE
            assert abs(pivot - pivots_ref[a]) <= bound
            for b, j in enumerate(keep[:a]):
                value = complex(*factor_set.lower[(k, j)]) / 8192.0
                assert abs(value - lower_ref[a, b]) <= lm.LOWER_TOLERANCE / pivots_ref[b]

        # swapping past the dead stream leaves healthy pivot words untouched
        healthy_pivots = [factor_set.pivots[k] for k in keep]
        if tuple(order) in by_order:
            assert by_order[tuple(order)] == healthy_pivots
        by_order[tuple(order)] = healthy_pivots
    assert len(by_order) < len(sets)


def test_dr6_half_scale():
    channel = channels.correlated_pair(1024)
    words = lm.gram_words(channel, 2, 0, 7)
    assert words[:2] == [4096, 4096] and words[4:6] == [2048, 0]
    sets, nonpositive = lm.factor_tone(words, 2)
    assert not nonpositive
    assert sets[0].pivots == [4096, 3072]
    check_all(words, sets, 2)

    # at shift 0 the same input saturates, as the review found
    saturated = lm.gram_words(channel, 2, 0, 0)
    assert saturated[:2] == [32767, 32767] and saturated[4] == 32767


def test_dr6_full_scale():
    worst = [[(-2048, -2048)] * 4] * 4
    words = lm.gram_words(worst, 4, (1 << 24) - 1, 7)
    assert not lm.gram_saturated(words)
    assert words[0] == lm.rne(4 * 2 * 2048 * 2048 + (1 << 24) - 1, 11)

    channel = channels.hadamard_channel([2047, 2047, 2047, 2047])
    words = lm.gram_words(channel, 4, 0, 7)
    assert not lm.gram_saturated(words)
    sets, nonpositive = lm.factor_tone(words, 4)
    assert not nonpositive
    check_all(words, sets, 4)

    words = lm.gram_words(channel, 4, 0, 0)
    assert words[:4] == [32767] * 4 and words[4:] == [0] * 12
    for factor_set in lm.factor_tone(words, 4)[0]:
        assert factor_set.pivots == [32767] * 4


@pytest.mark.parametrize("spread_db", [18, 27])
def test_stream_spread(spread_db):
    rng = np.random.default_rng(spread_db)
    for _ in range(20):
        channel = channels.spread_channel(rng, 1400, spread_db)
        words = lm.gram_words(channel, 4, 0, 4)
        assert not lm.gram_saturated(words)
        sets, nonpositive = lm.factor_tone(words, 4)
        assert not nonpositive
        for factor_set in sets:
            assert max(internal_pivot_scores(words, factor_set, 4)) <= 1.0
            check = lm.check_set(words, factor_set, 4)
            assert check.passed
            if spread_db == 18:
                assert not check.saturated


def test_saturated_gram():
    noise = 156
    channel = channels.saturating_channel(noise)
    words = lm.gram_words(channel, 2, noise, 0)
    assert words[0] == 12000 and words[1] == 32767 and words[4:6] == [32767, 0]
    sets, nonpositive = lm.factor_tone(words, 2)
    assert nonpositive

    # d1 = 32767 - 32767^2 / 12000 is far below the range and must saturate
    assert sets[0].pivots[1] == -32768
    assert sets[0].recips[1] == 0xFFFF
    for factor_set in sets:
        assert all(-32768 <= p <= 32767 for p in factor_set.pivots)
        assert min(factor_set.pivots) < 0


# Packets and rule breaks

def random_packet(rng, n):
    return [channels.random_channel(rng, 350) for _ in range(lm.TONES)]


def test_rule_breaks():
    rng = np.random.default_rng(7)
    tones = random_packet(rng, 4)
    clean = lm.packet_beats(tones, 4)
    reference = lm.run_packet(clean, 20000, 3)
    assert not reference.sequence_error

    broken = lm.packet_beats(tones, 4)
    broken[100].tone = 7
    broken[205].antenna = 2
    broken[999].streams = 3
    result = lm.run_packet(broken, 20000, 3)
    assert result.sequence_error
    assert [[s.data for s in tone] for tone in result.sets] == [[s.data for s in tone] for tone in reference.sets]

    for index in (100, 205, 999):
        single = lm.packet_beats(tones, 4)
        single[index].tone ^= 1 if index == 100 else 0
        single[index].antenna ^= 1 if index == 205 else 0
        single[index].streams = 2 if index == 999 else 4
        assert lm.run_packet(single, 20000, 3).sequence_error


def test_first_beat_stream_count():
    rng = np.random.default_rng(8)
    tones = random_packet(rng, 4)
    beats = lm.packet_beats(tones, 2)
    assert lm.run_packet(beats, 1000, 2).n == 2
    for raw in (0, 5, 7):
        beats = lm.packet_beats(tones, raw)
        assert lm.run_packet(beats, 1000, 2).n == 4
