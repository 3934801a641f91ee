"""Checks of the schedule generator."""

import copy
import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import schedule_sim  # noqa: E402

gs = schedule_sim.gs
lm = schedule_sim.lm
ROOT = schedule_sim.ROOT
sys.path.insert(0, str(ROOT / 'model'))

import channels  # noqa: E402


@pytest.fixture(scope='module')
def engines():
    return {lanes: gs.build_engine(lanes) for lanes in gs.LANE_RANGE}


def fresh(engines, lanes=4):
    return copy.deepcopy(engines[lanes])


def op(engine, key):
    return engine.by_key[key]


@pytest.mark.parametrize('lanes', gs.LANE_RANGE)
def test_schedule_passes(engines, lanes):
    engine = engines[lanes]
    gs.check(engine)
    assert gs.worst_recurrence(engine) <= gs.RECURRENCE_LIMIT
    assert engine.ages == -(-engine.latency // engine.ii)


def test_dependence_check_fails(engines):
    engine = fresh(engines)
    consumer = op(engine, 'base1.msub22')
    consumer.time = op(engine, 'base1.recip').time + gs.RECIP_BROADCAST - 1
    with pytest.raises(gs.ScheduleError) as error:
        gs.check_dependences(engine)
    assert error.value.check == 'dependence'
    assert any('base1.msub22' in message for message in error.value.messages)


def test_dependence_check_fails_on_product_lane(engines):
    engine = fresh(engines)
    consumer = op(engine, 'swap3.madd_d')
    product = gs.product_of(engine, consumer)
    product.lane = (consumer.lane + 1) % engine.lanes
    with pytest.raises(gs.ScheduleError) as error:
        gs.check_dependences(engine)
    assert any('takes its product from lane' in message for message in error.value.messages)


def test_port_check_fails(engines):
    engine = fresh(engines)
    first = op(engine, 'swap2.madd_d')
    second = op(engine, 'pack3.L10')
    second.lane = first.lane
    second.time = first.time + 2 * engine.ii
    with pytest.raises(gs.ScheduleError) as error:
        gs.check_ports(engine)
    assert error.value.check == 'port'


def test_port_check_fails_on_reciprocal(engines):
    engine = fresh(engines)
    first = op(engine, 'base0.recip')
    second = op(engine, 'swap6.recip1')
    second.time = first.time + 4 * engine.ii
    with pytest.raises(gs.ScheduleError) as error:
        gs.check_ports(engine)
    assert 'recip' in error.value.messages[0]


def test_register_check_fails_on_word(engines):
    engine = fresh(engines)
    values = [value for value in engine.values.values() if value.kind == 'complex' and value.reads]
    first, second = None, None
    for a in values:
        for b in values:
            if a.word != b.word and a.first <= b.first <= a.last:
                first, second = a, b
                break
        if first:
            break
    second.word = first.word
    with pytest.raises(gs.ScheduleError) as error:
        gs.check_registers(engine)
    assert error.value.check == 'register'
    assert any('overwritten' in message for message in error.value.messages)


def test_register_check_fails_on_register_file(engines):
    engine = fresh(engines)
    consumers = [other for other in engine.ops if other.kind in ('madd', 'msub') and other.lane == 0]
    first, second = consumers[0], consumers[1]
    # the first product waits almost a frame and the second two cycles, both in entry 0
    gs.product_of(engine, first).time = first.time - gs.PRODUCT_BYPASS - (engine.ii - 1)
    gs.product_of(engine, second).time = second.time - gs.PRODUCT_BYPASS - 2
    engine.entries[first.key] = 0
    engine.entries[second.key] = 0
    with pytest.raises(gs.ScheduleError) as error:
        gs.check_registers(engine)
    assert any('entry 0 holds products' in message for message in error.value.messages)


def test_register_check_fails_on_set_field(engines):
    engine = fresh(engines)
    first = op(engine, 'pack0.R0')
    second = op(engine, 'pack2.R0')
    # set P2 writes R0 and leaves two frames after P0, in the same cycles of the frame
    second.time = first.time + 2 * engine.ii
    engine.outputs[2] = engine.outputs[0] + 2 * engine.ii
    with pytest.raises(gs.ScheduleError) as error:
        gs.check_registers(engine)
    assert any('set field' in message for message in error.value.messages)


def test_recurrence_check_fails(engines):
    engine = fresh(engines)
    first = op(engine, 'swap1.madd_d')
    second = op(engine, 'swap1.msub_d')
    second.time = first.time + gs.RECURRENCE_LIMIT + 1
    with pytest.raises(gs.ScheduleError) as error:
        gs.check_recurrence(engine)
    assert error.value.check == 'recurrence'
    assert 'swap1.msub_d' in error.value.messages[0]


def test_generator_exits_on_violation(monkeypatch, tmp_path):
    output = tmp_path / 'ldl_schedule_pkg.sv'
    assert gs.main(['--output', str(output)]) == 0
    monkeypatch.setattr(gs, 'RECURRENCE_LIMIT', 13)
    assert gs.main(['--check']) == 1


def test_package_is_current():
    tables = [gs.build_tables(gs.build_engine(lanes)) for lanes in gs.LANE_RANGE]
    written = (ROOT / 'rtl' / 'ldl_schedule_pkg.sv').read_text()
    assert written == gs.emit_package(tables)


def mixed_tones(seed, count):
    rng = np.random.default_rng(seed)
    tones = []
    for tone in range(count):
        n = (4, 1, 3, 2, 4, 3)[tone % 6]
        if tone % 4 == 3:
            words = [int(v) for v in rng.integers(-32768, 32768, size=16)]
        else:
            words = lm.gram_words(channels.random_channel(rng, 300), n, int(rng.integers(0, 5000)), 4)
        tones.append((tone, n, words))
    return tones


@pytest.mark.parametrize('lanes', gs.LANE_RANGE)
def test_tables_give_model_sets(engines, lanes):
    tables = gs.build_tables(engines[lanes])
    tones = mixed_tones(lanes, 36)
    sets, _ = schedule_sim.run(tables, tones)
    expected, _ = schedule_sim.reference(tones)
    assert len(sets) == len(expected)
    by_key = {(s['tone'], s['index']): s for s in sets}
    for want in expected:
        assert by_key[(want['tone'], want['index'])] == want
    order = [(s['tone'], s['index']) for s in sets]
    for tone in range(len(tones)):
        indexes = [index for t, index in order if t == tone]
        assert indexes == sorted(indexes)
