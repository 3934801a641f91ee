#!/usr/bin/env python3
"""Modulo schedule of the update engine, written as rtl/ldl_schedule_pkg.sv."""

import argparse
import math
import sys
from dataclasses import dataclass, field
from pathlib import Path

LANE_RANGE = (3, 4, 5, 6)
STREAMS = (1, 2, 3, 4)
SWAPS = ((2, 3), (1, 2), (2, 3), (0, 1), (1, 2), (2, 3))
PACK_AFTER_SWAP = {1: 1, 3: 2, 6: 3}
PACK_LEAST = (1, 4, 3, 2)
FIELD_OF_ENTRY = {(1, 0): 0, (2, 0): 1, (2, 1): 2, (3, 0): 3, (3, 1): 4, (3, 2): 5}
FIELD_OF_RECIP = {k: 6 + k for k in range(4)}
GRAM_FIELD_OF_PIVOT = {k: k for k in range(4)}
GRAM_FIELD_OF_ENTRY = {(1, 0): 4, (2, 0): 6, (2, 1): 8, (3, 0): 10, (3, 1): 12, (3, 2): 14}

# pipeline offsets, in cycles from an operation's read cycle
LANE_WRITE = 4
PRODUCT_BYPASS = 4
RECIP_BROADCAST = 9
RECIP_WRITE = 9
LOAD_WRITE = 1
METADATA_READY = 3
RECURRENCE_LIMIT = 16

STORED = ('pivot', 'complex', 'recip')


class ScheduleError(Exception):
    """A check found a violation."""

    def __init__(self, check, messages):
        self.check = check
        self.messages = messages
        super().__init__('%s: %s' % (check, '; '.join(messages[:4])))


@dataclass
class Op:
    key: str
    kind: str
    result: str
    least: int
    operands: dict = field(default_factory=dict)
    pivot: bool = False
    pack: int = -1
    field: int = -1
    time: int = -1
    lane: int = -1


# program

def build_program():
    """Operation list of a tone, with the operands for every stream count."""
    ops = {}
    order = []
    for n in STREAMS:
        for key, kind, result, operands, extra in tone_program(n):
            if key not in ops:
                op = Op(key, kind, result, n, **extra)
                ops[key] = op
                order.append(key)
            op = ops[key]
            assert op.kind == kind and op.result == result
            op.operands[n] = operands
    loads = load_values()
    return [ops[key] for key in sorted(order, key=program_rank(order))], loads


def program_rank(order):
    full = [key for key, *_ in tone_program(4)]
    rank = {key: i for i, key in enumerate(full)}
    return lambda key: rank[key]


def load_values():
    values = {}
    for k in range(4):
        values['load.d%d' % k] = ('pivot', GRAM_FIELD_OF_PIVOT[k])
    for (i, j), f in GRAM_FIELD_OF_ENTRY.items():
        values['load.g%d%d' % (i, j)] = ('complex', f)
    return values


def tone_program(n):
    """Yields (key, kind, result, operands, extra) in program order for n streams.

    An operand is a (value, clamp, negate) triple; a value is the key of the
    operation that wrote it or of a loaded Gram word. A swap stores conj(g)
    as g with its imaginary part saturated and negated, so a renamed entry
    keeps its word and is read with clamp set (-32768 becomes -32767) and the
    negation toggled.
    """
    pivot = {k: 'load.d%d' % k for k in range(4)}
    entry = {(i, j): ('load.g%d%d' % (i, j), 0, 0) for i in range(4) for j in range(i)}
    recip = {}
    program = []

    def emit(key, kind, result, operands, **extra):
        program.append((key, kind, result, operands, extra))
        return key

    for k in range(n):
        recip[k] = emit('base%d.recip' % k, 'recip', 'recip', {'w': pivot[k]})
        for i in range(k + 1, n):
            for j in range(k + 1, i + 1):
                product = emit('base%d.prod%d%d' % (k, i, j), 'prod', 'product',
                               {'x': entry[(i, k)], 'y': conjugate(entry[(j, k)])})
                if i == j:
                    key = emit('base%d.msub%d%d' % (k, i, j), 'msub', 'pivot',
                               {'c': (pivot[i], 0, 0), 'p': product, 'r': recip[k]}, pivot=True)
                    pivot[i] = key
                else:
                    key = emit('base%d.msub%d%d' % (k, i, j), 'msub', 'complex',
                               {'c': entry[(i, j)], 'p': product, 'r': recip[k]})
                    entry[(i, j)] = (key, 0, 0)

    def pack(index):
        if n < PACK_LEAST[index]:
            return
        for (i, j), f in sorted(FIELD_OF_ENTRY.items(), key=lambda item: item[1]):
            if i < n:
                emit('pack%d.L%d%d' % (index, i, j), 'scale', 'field',
                     {'x': entry[(i, j)], 'r': recip[j]}, pack=index, field=f)
        for k in range(n):
            emit('pack%d.R%d' % (index, k), 'fmtr', 'field',
                 {'r': recip[k]}, pack=index, field=FIELD_OF_RECIP[k])

    pack(0)
    for number, (k, k1) in enumerate(SWAPS, start=1):
        if k1 < n:
            g = entry[(k1, k)]
            g_conj = conjugate(g)
            name = 'swap%d' % number
            square = emit(name + '.prod0', 'prod', 'product', {'x': g, 'y': g_conj})
            first = emit(name + '.madd_d', 'madd', 'pivot',
                         {'c': (pivot[k1], 0, 0), 'p': square, 'r': recip[k]}, pivot=True)
            first_recip = emit(name + '.recip0', 'recip', 'recip', {'w': first})
            square = emit(name + '.prod1', 'prod', 'product', {'x': g, 'y': g_conj})
            second = emit(name + '.msub_d', 'msub', 'pivot',
                          {'c': (pivot[k], 0, 0), 'p': square, 'r': first_recip}, pivot=True)
            second_recip = emit(name + '.recip1', 'recip', 'recip', {'w': second})
            updates = {}
            for i in range(k1 + 1, n):
                q = emit('%s.q%d' % (name, i), 'prod', 'product',
                         {'x': entry[(i, k)], 'y': g_conj})
                upper = emit('%s.madd%d' % (name, i), 'madd', 'complex',
                             {'c': entry[(i, k1)], 'p': q, 'r': recip[k]})
                r_product = emit('%s.r%d' % (name, i), 'prod', 'product',
                                 {'x': (upper, 0, 0), 'y': g})
                lower = emit('%s.msub%d' % (name, i), 'msub', 'complex',
                             {'c': entry[(i, k)], 'p': r_product, 'r': first_recip})
                updates[(i, k)] = (upper, 0, 0)
                updates[(i, k1)] = (lower, 0, 0)
            entry.update(updates)
            entry[(k1, k)] = (g[0], 1, g[2] ^ 1)
            for j in range(k):
                entry[(k, j)], entry[(k1, j)] = entry[(k1, j)], entry[(k, j)]
            pivot[k], pivot[k1] = first, second
            recip[k], recip[k1] = first_recip, second_recip
        if number in PACK_AFTER_SWAP:
            pack(PACK_AFTER_SWAP[number])
    return program


def conjugate(operand):
    """Exact conjugate, as PROD applies it to an operand."""
    value, clamp, negate = operand
    return value, clamp, negate ^ 1


# dependences

def operand_values(op, n):
    """Context and recip values that op reads for n streams, with the port."""
    operands = op.operands[n]
    for port in ('x', 'y', 'c'):
        if port in operands:
            yield port, operands[port][0]
    if 'r' in operands:
        yield 'r', operands['r']
    if 'w' in operands:
        yield 'w', operands['w']
    if 'p' in operands:
        yield 'p', operands['p']


def depends_on_streams(op):
    if op.least > 1:
        return True
    first = op.operands[op.least]
    return any(op.operands[n] != first for n in op.operands)


def predecessors(op):
    keys = set()
    for n in op.operands:
        for _, value in operand_values(op, n):
            if not value.startswith('load.'):
                keys.add(value)
    return keys


def edge_latency(producer):
    if producer.kind == 'recip':
        return RECIP_BROADCAST
    if producer.kind == 'prod':
        return PRODUCT_BYPASS
    return LANE_WRITE + 1


def pivot_pairs():
    """(first pivot, its reciprocal, dependent pivot) of every elimination step."""
    pairs = []
    for k in range(3):
        first = 'load.d0' if k == 0 else 'base%d.msub%d%d' % (k - 1, k, k)
        pairs.append((first, 'base%d.recip' % k, 'base%d.msub%d%d' % (k, k + 1, k + 1)))
    for number in range(1, len(SWAPS) + 1):
        name = 'swap%d' % number
        pairs.append((name + '.madd_d', name + '.recip0', name + '.msub_d'))
    return pairs


def write_time(key, by_key):
    if key.startswith('load.'):
        return LOAD_WRITE
    op = by_key[key]
    if op.kind == 'recip':
        return op.time + RECIP_WRITE
    return op.time + LANE_WRITE


# scheduler

class Scheduler:
    """Time-driven list scheduler under a modulo reservation table."""

    def __init__(self, ops, lanes, ii):
        self.ops = ops
        self.by_key = {op.key: op for op in ops}
        self.lanes = lanes
        self.ii = ii
        self.slots = {}
        self.reserved = {}
        self.field_intervals = {f: [] for f in range(10)}
        self.outputs = {}
        self.product_of = {}
        for op in ops:
            op.time = -1
            op.lane = -1
            if op.kind in ('madd', 'msub'):
                keys = {op.operands[n]['p'] for n in op.operands}
                assert len(keys) == 1
                self.product_of[op.key] = self.by_key[keys.pop()]
        self.pairs = {}
        for first, recip, second in pivot_pairs():
            self.pairs[first] = (self.by_key[recip], self.by_key[second])
        self.height = self.heights()

    def heights(self):
        successors = {op.key: [] for op in self.ops}
        for op in self.ops:
            for key in predecessors(op):
                successors[key].append(op.key)
        height = {}
        for op in reversed(self.ops):
            best = RECIP_WRITE + 1 if op.kind == 'recip' else LANE_WRITE + 1
            for key in successors[op.key]:
                best = max(best, edge_latency(op) + height[key])
            height[op.key] = best
        return height

    # reservation table

    def free(self, time, lane, key=None):
        owner = self.slots.get((time % self.ii, lane))
        return owner is None or owner == key

    def take(self, op, time, lane):
        assert self.free(time, lane, op.key)
        self.slots[(time % self.ii, lane)] = op.key
        op.time = time
        op.lane = -1 if lane == 'recip' else lane

    def reserve(self, op, time, lane):
        self.slots[(time % self.ii, lane)] = op.key
        self.reserved[op.key] = (time, lane)

    def release(self, op):
        time, lane = self.reserved.pop(op.key)
        del self.slots[(time % self.ii, lane)]

    # readiness

    def value_ready(self, value):
        if value.startswith('load.'):
            return LOAD_WRITE + 1
        producer = self.by_key[value]
        if producer.time < 0:
            return None
        return producer.time + edge_latency(producer)

    def ready(self, op):
        earliest = LOAD_WRITE + 1
        if depends_on_streams(op):
            earliest = max(earliest, METADATA_READY)
        for n in op.operands:
            for port, value in operand_values(op, n):
                if port == 'p':
                    continue
                time = self.value_ready(value)
                if time is None:
                    return None
                earliest = max(earliest, time)
        return earliest

    # placement

    def lane_order(self, time):
        return sorted(range(self.lanes), key=lambda lane: (lane + time) % self.lanes)

    def product_slot(self, product, time, lane, bypass):
        """Latest free cycle for the product on the lane, or False; with bypass, only four cycles ahead."""
        if product is None:
            return None
        ready = self.ready(product)
        if ready is None:
            return False
        earliest = max(ready, time - PRODUCT_BYPASS) if bypass else ready
        for product_time in range(time - PRODUCT_BYPASS, earliest - 1, -1):
            if (time - product_time) % self.ii == 0:
                continue
            if self.free(product_time, lane, product.key):
                return product_time
        return False

    def plan_pair(self, op, time, limit=RECURRENCE_LIMIT):
        """Cycles for the reciprocal and the dependent pivot, with its product, within limit."""
        recip, second = self.pairs[op.key]
        product = self.product_of[second.key]
        written = time + LANE_WRITE if not op.key.startswith('load.') else LOAD_WRITE
        for recip_time in range(written + 1, written + limit - 12):
            if not self.free(recip_time, 'recip', recip.key):
                continue
            for second_time in range(recip_time + RECIP_BROADCAST, written + limit - LANE_WRITE + 1):
                for lane in self.lane_order(second_time):
                    if self.free(second_time, lane, second.key) and \
                            self.free(second_time - PRODUCT_BYPASS, lane, product.key):
                        return recip_time, second_time, lane
        return None

    def reserve_pair(self, first_key, plan):
        recip, second = self.pairs[first_key]
        recip_time, second_time, lane = plan
        self.reserve(recip, recip_time, 'recip')
        self.reserve(second, second_time, lane)
        self.reserve(self.product_of[second.key], second_time - PRODUCT_BYPASS, lane)

    def place_lane(self, op, time):
        product = self.product_of.get(op.key)
        if op.key in self.reserved:
            reserved_time, lane = self.reserved[op.key]
            if time < reserved_time:
                return False
            self.release(op)
            if product is not None and product.key in self.reserved:
                self.release(product)
            if time == reserved_time:
                product_time = self.product_slot(product, time, lane, True)
                if product_time is False:
                    product_time = self.product_slot(product, time, lane, False)
                if product_time is not False:
                    self.take(op, time, lane)
                    if product is not None:
                        self.take(product, product_time, lane)
                    if op.key in self.pairs:
                        for limit in range(14, RECURRENCE_LIMIT + 1):
                            plan = self.plan_pair(op, time, limit)
                            if plan is not None:
                                self.reserve_pair(op.key, plan)
                                break
                    return True
        # A product that waits takes a register file entry, so any lane with the
        # bypass free comes first. Only an operation that has waited three cycles
        # takes an entry instead.
        waited = time - self.ready(op) >= 3
        choices = [(True, lane) for lane in self.lane_order(time)]
        if waited:
            choices += [(False, lane) for lane in self.lane_order(time)]
        for bypass, lane in choices:
            if not self.free(time, lane):
                continue
            product_time = self.product_slot(product, time, lane, bypass)
            if product_time is False:
                continue
            plan = None
            if op.key in self.pairs:
                # The planned 14 cycles first, the limit only after a few cycles of waiting.
                limit = min(RECURRENCE_LIMIT, 14 + (time - self.ready(op)) // 2)
                self.slots[(time % self.ii, lane)] = op.key
                plan = self.plan_pair(op, time, limit)
                del self.slots[(time % self.ii, lane)]
                # after a whole frame without a plan, place it anyway and leave the pair to the check
                if plan is None and time - self.ready(op) < self.ii:
                    continue
            self.take(op, time, lane)
            if product is not None:
                self.take(product, product_time, lane)
            if plan is not None:
                self.reserve_pair(op.key, plan)
            return True
        return False

    def place_recip(self, op, time):
        if op.key in self.reserved:
            reserved_time, _ = self.reserved[op.key]
            if time < reserved_time:
                return False
            self.release(op)
        if not self.free(time, 'recip'):
            return False
        self.take(op, time, 'recip')
        return True

    def place_pack(self, members, time):
        """Places a pack as late as possible so that its fields are held briefly."""
        output = time + LANE_WRITE + 1
        if any((output - other) % self.ii == 0 for other in self.outputs.values()):
            return False
        chosen = []
        taken = set()
        for op in sorted(members, key=lambda op: -self.ready(op)):
            placed = False
            for read_time in range(time, self.ready(op) - 1, -1):
                written = read_time + LANE_WRITE
                if any(circular_overlap(written, output - 1, first, last, self.ii)
                       for first, last in self.field_intervals[op.field]):
                    continue
                for lane in self.lane_order(read_time):
                    slot = (read_time % self.ii, lane)
                    if slot in taken or not self.free(read_time, lane):
                        continue
                    chosen.append((op, read_time, lane))
                    taken.add(slot)
                    placed = True
                    break
                if placed:
                    break
            if not placed:
                return False
        if max(read_time for _, read_time, _ in chosen) != time:
            return False
        for op, read_time, lane in chosen:
            self.take(op, read_time, lane)
            self.field_intervals[op.field].append((read_time + LANE_WRITE, output - 1))
        self.outputs[members[0].pack] = output
        return True

    def schedule_units(self, remaining, priority):
        remaining = list(remaining)
        time = 0
        while remaining:
            candidates = []
            for unit in remaining:
                times = [self.ready(op) for op in unit[1]]
                if any(t is None for t in times) or max(times) > time:
                    continue
                candidates.append(unit)
            candidates.sort(key=lambda unit: -priority(unit))
            for unit in candidates:
                kind, members = unit
                if kind == 'pack':
                    done = self.place_pack(members, time)
                elif members[0].kind == 'recip':
                    done = self.place_recip(members[0], time)
                else:
                    done = self.place_lane(members[0], time)
                if done:
                    remaining.remove(unit)
            time += 1
            if time > 40 * self.ii:
                raise ScheduleError('schedule', ['no placement found for %s' % remaining[0][1][0].key])

    def run(self):
        units = []
        packs = {}
        for op in self.ops:
            if op.kind == 'prod':
                continue
            if op.pack >= 0:
                packs.setdefault(op.pack, []).append(op)
            else:
                units.append(('op', [op]))
        for index in sorted(packs):
            units.append(('pack', packs[index]))

        def priority(unit):
            return max(self.height[op.key] for op in unit[1])

        for limit in range(14, RECURRENCE_LIMIT + 1):
            plan = self.plan_pair(Op('load.d0', 'load', 'pivot', 1), 0, limit)
            if plan is not None:
                self.reserve_pair('load.d0', plan)
                break
        # lane work first, then the set that ends the tone, then the other sets
        stages = [[unit for unit in units if unit[0] == 'op'],
                  [unit for unit in units if unit[0] == 'pack' and unit[1][0].pack == 3],
                  [unit for unit in units if unit[0] == 'pack' and unit[1][0].pack != 3]]
        for remaining in stages:
            self.schedule_units(remaining, priority)
        return self


def circular_overlap(first_a, last_a, first_b, last_b, ii):
    """True if the cycle ranges [first, last] meet modulo ii."""
    if last_a - first_a + 1 >= ii or last_b - first_b + 1 >= ii:
        return True
    cycles = {t % ii for t in range(first_a, last_a + 1)}
    return any(t % ii in cycles for t in range(first_b, last_b + 1))


# storage

@dataclass
class Value:
    key: str
    kind: str
    written: int
    reads: list = field(default_factory=list)
    word: int = -1

    @property
    def first(self):
        return self.written + 1

    @property
    def last(self):
        return max([time for time, _ in self.reads], default=self.written)


def uses_broadcast(op, recip, read_time):
    return read_time == recip.time + RECIP_BROADCAST


def stored_values(ops, loads):
    """Every value held in the context file, with its reads for every stream count."""
    by_key = {op.key: op for op in ops}
    values = {}
    for key, (kind, _) in loads.items():
        values[key] = Value(key, kind, LOAD_WRITE)
    for op in ops:
        if op.result in STORED:
            values[op.key] = Value(op.key, op.result, write_time(op.key, by_key))
    for op in ops:
        for n in op.operands:
            for port, value in operand_values(op, n):
                if port == 'p':
                    continue
                if port == 'r' and uses_broadcast(op, by_key[value], op.time):
                    continue
                values[value].reads.append((op.time, (op.key, port, n)))
    return values


def allocate_words(values):
    """Interval allocation of logical words, one pool for each kind."""
    words = {}
    for kind in STORED:
        pool = []
        for value in sorted((v for v in values.values() if v.kind == kind and v.reads),
                            key=lambda v: (v.first, v.key)):
            for index, busy_until in enumerate(pool):
                if busy_until < value.first:
                    break
            else:
                index = len(pool)
                pool.append(-1)
            pool[index] = value.last
            value.word = index
        words[kind] = len(pool)
    return words


@dataclass
class Word:
    index: int
    kind: str
    age: int
    word: int
    shift: int = -1
    load: int = -1


@dataclass
class Engine:
    """A scheduled and allocated tone program for one lane count."""
    lanes: int
    ii: int
    ops: list
    loads: dict
    values: dict = None
    words: list = None
    entries: dict = None
    outputs: dict = None
    ages: int = 0
    latency: int = 0

    @property
    def by_key(self):
        return {op.key: op for op in self.ops}

    def word_at(self, value, time):
        """Physical word that holds value at a cycle of the tone."""
        for word in self.words:
            if word.kind == value.kind and word.word == value.word and word.age == time // self.ii:
                return word.index
        return None


def build_engine(lanes):
    ii = math.ceil(128 / lanes)
    ops, loads = build_program()
    scheduler = Scheduler(ops, lanes, ii).run()
    engine = Engine(lanes, ii, ops, loads)
    engine.outputs = dict(scheduler.outputs)
    engine.latency = max(engine.outputs.values()) + 1
    engine.ages = math.ceil(engine.latency / ii)
    engine.values = stored_values(ops, loads)
    allocate_words(engine.values)
    engine.words = physical_words(engine)
    engine.entries = allocate_entries(engine, scheduler.product_of)
    return engine


def physical_words(engine):
    """One word for every age in which a logical word holds a live value."""
    ii = engine.ii
    occupied = {}
    for value in engine.values.values():
        if not value.reads:
            continue
        for age in range(value.first // ii, value.last // ii + 1):
            occupied.setdefault((value.kind, value.word, age), []).append(value)
    words = []
    index_of = {}
    for kind in STORED:
        for (word_kind, word, age) in sorted(key for key in occupied if key[0] == kind):
            index_of[(kind, word, age)] = len(words)
            words.append(Word(len(words), kind, age, word))
    for value in engine.values.values():
        if not value.reads:
            continue
        for age in range(value.first // ii + 1, value.last // ii + 1):
            words[index_of[(value.kind, value.word, age)]].shift = \
                index_of[(value.kind, value.word, age - 1)]
        if value.key in engine.loads:
            words[index_of[(value.kind, value.word, value.first // ii)]].load = \
                engine.loads[value.key][1]
    return words


def allocate_entries(engine, product_of):
    """Register file entries of each lane for products not taken from the bypass."""
    ii = engine.ii
    entries = {}
    busy = {}
    for op in sorted(engine.ops, key=lambda op: op.time):
        if op.kind not in ('madd', 'msub'):
            continue
        product = product_of[op.key]
        if op.time - product.time == PRODUCT_BYPASS:
            entries[op.key] = -1
            continue
        cycles = {t % ii for t in range(product.time + LANE_WRITE + 1, op.time + 1)}
        lane_busy = busy.setdefault(op.lane, [])
        for index, taken in enumerate(lane_busy):
            if not taken & cycles:
                break
        else:
            index = len(lane_busy)
            lane_busy.append(set())
        lane_busy[index] |= cycles
        entries[op.key] = index
    return entries


def product_of(engine, op):
    return engine.by_key[op.operands[op.least]['p']]


# checks

def check_dependences(engine):
    """Every operand is written, with the producer's latency, before it is read."""
    errors = []
    by_key = engine.by_key
    for op in engine.ops:
        if op.time < LOAD_WRITE + 1:
            errors.append('%s reads at %d, before the Gram load' % (op.key, op.time))
        if depends_on_streams(op) and op.time < METADATA_READY:
            errors.append('%s depends on the stream count at %d' % (op.key, op.time))
        for n in op.operands:
            for port, value in operand_values(op, n):
                if value.startswith('load.'):
                    ready = LOAD_WRITE + 1
                else:
                    producer = by_key[value]
                    if producer.least > n:
                        errors.append('%s reads %s, which does not run for %d streams' % (op.key, value, n))
                    if port == 'p':
                        ready = producer.time + PRODUCT_BYPASS
                        if producer.lane != op.lane:
                            errors.append('%s takes its product from lane %d' % (op.key, producer.lane))
                    elif port == 'r':
                        ready = producer.time + RECIP_BROADCAST
                    else:
                        ready = write_time(value, by_key) + 1
                if op.time < ready:
                    errors.append('%s reads %s at %d, ready at %d (%d streams)'
                                  % (op.key, value, op.time, ready, n))
    if errors:
        raise ScheduleError('dependence', errors)


def check_ports(engine):
    """One operation per lane, one reciprocal and one set output per cycle, modulo the frame."""
    errors = []
    ii = engine.ii
    slots = {}
    for op in engine.ops:
        unit = 'recip' if op.kind == 'recip' else op.lane
        if unit != 'recip' and not 0 <= unit < engine.lanes:
            errors.append('%s on lane %d' % (op.key, unit))
        slot = (op.time % ii, unit)
        if slot in slots:
            errors.append('%s and %s both use %s in cycle %d' % (slots[slot], op.key, unit, slot[0]))
        slots[slot] = op.key
    cycles = {}
    for pack, output in engine.outputs.items():
        if output % ii in cycles:
            errors.append('sets %d and %d leave in cycle %d' % (cycles[output % ii], pack, output % ii))
        cycles[output % ii] = pack
    for op in engine.ops:
        if op.pack >= 0 and op.time + LANE_WRITE >= engine.outputs[op.pack]:
            errors.append('%s is written after its set leaves' % op.key)
    if errors:
        raise ScheduleError('port', errors)


def context_reads(engine):
    """(value, read cycle, reader) of every read from the context file, recomputed from the operations."""
    by_key = engine.by_key
    for op in engine.ops:
        for n in op.operands:
            for port, value in operand_values(op, n):
                if port == 'p':
                    continue
                if port == 'r' and op.time == by_key[value].time + RECIP_BROADCAST:
                    continue
                yield value, op.time, '%s.%s' % (op.key, port)


def check_registers(engine):
    """No word, register file entry or set field is overwritten while its value is live."""
    errors = []
    ii = engine.ii
    by_key = engine.by_key
    last_read = {}
    for value, time, reader in context_reads(engine):
        last_read[value] = max(last_read.get(value, time), time)
        stored = engine.values.get(value)
        if stored is None or stored.word < 0:
            errors.append('%s reads %s, which has no word' % (reader, value))
            continue
        if engine.word_at(stored, time) is None:
            errors.append('%s reads %s in age %d, where its word does not exist'
                          % (reader, value, time // ii))
    held = {}
    for key, value in engine.values.items():
        if value.word < 0:
            continue
        first = write_time(key, by_key) + 1
        last = max(first, last_read.get(key, first))
        held.setdefault((value.kind, value.word), []).append((first, last, key))
    for (kind, word), intervals in held.items():
        intervals.sort()
        for (first_a, last_a, key_a), (first_b, last_b, key_b) in zip(intervals, intervals[1:]):
            if first_b <= last_a:
                errors.append('%s word %d holds %s until %d, overwritten by %s at %d'
                              % (kind, word, key_a, last_a, key_b, first_b - 1))
    for word in engine.words:
        if word.shift >= 0 and engine.words[word.shift].age != word.age - 1:
            errors.append('word %d shifts from age %d' % (word.index, engine.words[word.shift].age))
    entries = {}
    for op in engine.ops:
        if op.kind not in ('madd', 'msub'):
            continue
        product = product_of(engine, op)
        entry = engine.entries.get(op.key, -1)
        if entry < 0:
            if op.time != product.time + PRODUCT_BYPASS:
                errors.append('%s takes the bypass %d cycles after its product'
                              % (op.key, op.time - product.time))
            continue
        cycles = {t % ii for t in range(product.time + LANE_WRITE + 1, op.time + 1)}
        for other, other_cycles in entries.get((op.lane, entry), []):
            if cycles & other_cycles:
                errors.append('lane %d entry %d holds products of %s and %s in cycle %d'
                              % (op.lane, entry, other, op.key, min(cycles & other_cycles)))
        entries.setdefault((op.lane, entry), []).append((op.key, cycles))
    fields = {}
    for op in engine.ops:
        if op.pack < 0:
            continue
        interval = (op.time + LANE_WRITE, engine.outputs[op.pack] - 1)
        for other, other_interval in fields.get(op.field, []):
            if circular_overlap(*interval, *other_interval, ii):
                errors.append('set field %d holds %s and %s at once' % (op.field, other, op.key))
        fields.setdefault(op.field, []).append((op.key, interval))
    end = engine.ages * ii
    for op in engine.ops:
        if write_time(op.key, by_key) >= end:
            errors.append('%s is written after the last age' % op.key)
    if max(engine.outputs.values()) >= end:
        errors.append('a set leaves after the last age')
    if errors:
        raise ScheduleError('register', errors)


def check_recurrence(engine):
    """The dependent pivot of every elimination step is written at most 16 cycles after its pivot."""
    errors = []
    by_key = engine.by_key
    for first, recip, second in pivot_pairs():
        gap = write_time(second, by_key) - write_time(first, by_key)
        if gap > RECURRENCE_LIMIT:
            errors.append('%s is written %d cycles after %s' % (second, gap, first))
    if errors:
        raise ScheduleError('recurrence', errors)


def worst_recurrence(engine):
    by_key = engine.by_key
    return max(write_time(second, by_key) - write_time(first, by_key)
               for first, _, second in pivot_pairs())


CHECKS = (check_dependences, check_ports, check_registers, check_recurrence)


def check(engine):
    for function in CHECKS:
        function(engine)


# tables

KIND_CODE = {'prod': 0, 'madd': 1, 'msub': 2, 'scale': 3, 'fmtr': 4}
WORD_KIND_CODE = {'pivot': 0, 'complex': 1, 'recip': 2}
PORTS = ('x', 'c', 'r')
PORT_OF_OPERAND = {'x': 'x', 'y': 'c', 'c': 'c', 'r': 'r'}
BROADCAST = -1
INDEX_BITS = 6


@dataclass
class Tables:
    engine: Engine
    port_inputs: dict
    recip_inputs: list
    lane_ops: dict
    recip_ops: dict
    lane_writes: dict
    recip_writes: dict
    entries: dict
    packs: list
    pairs: list


def build_tables(engine):
    ii = engine.ii
    by_key = engine.by_key
    port_inputs = {(lane, port): set() for lane in range(engine.lanes) for port in PORTS}
    recip_inputs = set()
    reads = {}
    for op in engine.ops:
        for n in STREAMS:
            operands = op.operands[max(n, op.least)]
            for name, operand in operands.items():
                if name == 'p':
                    continue
                value = operand if isinstance(operand, str) else operand[0]
                if name == 'r' and op.time == by_key[value].time + RECIP_BROADCAST:
                    reads[(op.key, name, n)] = BROADCAST
                    continue
                word = engine.word_at(engine.values[value], op.time)
                reads[(op.key, name, n)] = word
                if op.kind == 'recip':
                    recip_inputs.add(word)
                else:
                    port_inputs[(op.lane, PORT_OF_OPERAND[name])].add(word)
    port_lists = {}
    for (lane, port), words in port_inputs.items():
        listed = sorted(words)
        if port == 'r':
            listed = [BROADCAST] + listed
        port_lists[(lane, port)] = listed
    recip_list = sorted(recip_inputs)

    lane_ops = {}
    recip_ops = {}
    lane_writes = {}
    recip_writes = {}
    for op in engine.ops:
        cycle = op.time % ii
        meta_age = (op.time - 1) // ii
        if op.kind == 'recip':
            sources = [recip_list.index(reads[(op.key, 'w', n)]) for n in STREAMS]
            recip_ops[cycle] = dict(key=op.key, least=op.least, meta_age=meta_age, w=sources)
            value = engine.values[op.key]
            written = op.time + RECIP_WRITE
            if value.word >= 0:
                recip_writes[written % ii] = engine.word_at(value, written + 1)
            continue
        fields = dict(key=op.key, kind=KIND_CODE[op.kind], least=op.least, meta_age=meta_age,
                      entry=0, x=[0] * 4, c=[0] * 4, r=[0] * 4, clamp_x=[0] * 4, negate_x=[0] * 4,
                      clamp_c=[0] * 4, negate_c=[0] * 4)
        for n in STREAMS:
            operands = op.operands[max(n, op.least)]
            for name, operand in operands.items():
                if name == 'p':
                    continue
                port = PORT_OF_OPERAND[name]
                fields[port][n - 1] = port_lists[(op.lane, port)].index(reads[(op.key, name, n)])
                if port in ('x', 'c'):
                    fields['clamp_' + port][n - 1] = operand[1]
                    fields['negate_' + port][n - 1] = operand[2]
                    # only PROD negates an unclamped operand, so c and a SCALE input keep 16 bits
                    assert op.kind == 'prod' or operand[1] or not operand[2]
        if op.kind in ('madd', 'msub'):
            fields['entry'] = engine.entries[op.key] + 1
        lane_ops[(cycle, op.lane)] = fields
        written = op.time + LANE_WRITE
        target = None
        if op.kind == 'prod':
            consumer = [other for other in engine.ops if other.kind in ('madd', 'msub')
                        and product_of(engine, other) is op][0]
            entry = engine.entries[consumer.key]
            if entry >= 0:
                target = ('entry', entry)
        elif op.pack >= 0:
            target = ('field', op.field)
        else:
            value = engine.values[op.key]
            if value.word >= 0:
                target = ('word', engine.word_at(value, written + 1))
        if target:
            lane_writes[(written % ii, op.lane)] = target

    entries = {lane: 0 for lane in range(engine.lanes)}
    for op in engine.ops:
        if op.kind in ('madd', 'msub') and engine.entries[op.key] >= 0:
            entries[op.lane] = max(entries[op.lane], engine.entries[op.key] + 1)

    packs = []
    for pack in range(4):
        last = engine.outputs[pack] - 1
        packs.append((last % ii, last // ii))

    pairs = []
    for first, recip, second in pivot_pairs():
        if first.startswith('load.'):
            first_lane, first_time = -1, LOAD_WRITE
        else:
            first_lane, first_time = by_key[first].lane, write_time(first, by_key)
        second_time = write_time(second, by_key)
        pairs.append((first_lane, first_time % ii, first_time // ii,
                      by_key[second].lane, second_time % ii, second_time // ii))
    return Tables(engine, port_lists, recip_list, lane_ops, recip_ops, lane_writes,
                  recip_writes, entries, packs, pairs)


# package

AGE_BITS = 3
OP_FIELDS = (('valid', 1), ('kind', 3), ('least', 3), ('meta_age', AGE_BITS), ('entry', 3))


def lane_op_word(fields):
    """Packs a lane operation as the bits of ldl_schedule_pkg::lane_op_t."""
    word = 0
    for name, width in OP_FIELDS:
        value = 1 if name == 'valid' else fields[name]
        assert 0 <= value < 1 << width, (name, value)
        word = (word << width) | value
    for port in ('x', 'c', 'r'):
        for n in reversed(range(4)):
            assert 0 <= fields[port][n] < 1 << INDEX_BITS
            word = (word << INDEX_BITS) | fields[port][n]
    for name in ('clamp_x', 'negate_x', 'clamp_c', 'negate_c'):
        for n in reversed(range(4)):
            word = (word << 1) | fields[name][n]
    return word


LANE_OP_BITS = sum(width for _, width in OP_FIELDS) + 3 * 4 * INDEX_BITS + 16
RECIP_OP_BITS = 1 + 3 + AGE_BITS + 4 * INDEX_BITS


def recip_op_word(fields):
    word = (1 << 3 | fields['least']) << AGE_BITS | fields['meta_age']
    for n in reversed(range(4)):
        word = (word << INDEX_BITS) | fields['w'][n]
    return word


def sv_array(values, indent):
    """Nested SystemVerilog assignment pattern of a list of lists."""
    if not isinstance(values, list):
        return str(values)
    if values and not isinstance(values[0], list):
        return "'{" + ', '.join(str(v) for v in values) + '}'
    inner = (',\n' + ' ' * (indent + 2)).join(sv_array(v, indent + 2) for v in values)
    return "'{\n" + ' ' * (indent + 2) + inner + '}'


def pad(values, size, fill):
    return list(values) + [fill] * (size - len(values))


def emit_package(all_tables):
    engines = [tables.engine for tables in all_tables]
    max_ii = max(engine.ii for engine in engines)
    max_ages = max(engine.ages for engine in engines)
    max_words = max(len(engine.words) for engine in engines)
    max_inputs = max(len(inputs) for tables in all_tables for inputs in tables.port_inputs.values())
    max_recip_inputs = max(len(tables.recip_inputs) for tables in all_tables)
    max_entries = max(1, max(max(tables.entries.values()) for tables in all_tables))
    max_lanes = max(LANE_RANGE)
    lines = []
    add = lines.append
    add('// Generated by scripts/gen_schedule.py; do not edit.')
    add('// Modulo schedule of the update engine for LANES = %d to %d.' % (LANE_RANGE[0], LANE_RANGE[-1]))
    add('')
    add('package ldl_schedule_pkg;')
    add('')
    add('  // sizes')
    add('  localparam int MAX_PERIOD = %d;' % max_ii)
    assert max_ages <= 1 << AGE_BITS
    add('  localparam int AGE_BITS = %d;' % AGE_BITS)
    add('  localparam int MAX_AGES = %d;  // every age index is in range' % (1 << AGE_BITS))
    add('  localparam int MAX_LANES = %d;' % max_lanes)
    add('  localparam int MAX_WORDS = %d;' % max_words)
    add('  localparam int MAX_INPUTS = %d;' % max_inputs)
    add('  localparam int MAX_RECIP_INPUTS = %d;' % max_recip_inputs)
    add('  localparam int MAX_ENTRIES = %d;' % max_entries)
    add('  localparam int INDEX_BITS = %d;' % INDEX_BITS)
    add('  localparam int PAIRS = %d;' % len(pivot_pairs()))
    add('  localparam int RECURRENCE_LIMIT = %d;' % RECURRENCE_LIMIT)
    add('')
    add('  // operation codes')
    for name, code in KIND_CODE.items():
        add('  localparam logic [2:0] OP_%s = 3\'d%d;' % (name.upper(), code))
    add('  localparam int WORD_PIVOT = 0;')
    add('  localparam int WORD_COMPLEX = 1;')
    add('  localparam int WORD_RECIP = 2;')
    add('  localparam int PORT_X = 0;')
    add('  localparam int PORT_C = 1;')
    add('  localparam int PORT_R = 2;')
    add('  localparam int BROADCAST = -1;')
    add('  localparam int NONE = -2;')
    add('')
    add('  // lane operation by read cycle; x, c and r give the port input by stream count - 1')
    add('  typedef struct packed {')
    add('    logic valid;')
    add('    logic [2:0] kind;')
    add('    logic [2:0] least;')
    add('    logic [AGE_BITS-1:0] meta_age;')
    add('    logic [2:0] entry;')
    add('    logic [3:0][INDEX_BITS-1:0] x;')
    add('    logic [3:0][INDEX_BITS-1:0] c;')
    add('    logic [3:0][INDEX_BITS-1:0] r;')
    add('    logic [3:0] clamp_x;')
    add('    logic [3:0] negate_x;')
    add('    logic [3:0] clamp_c;')
    add('    logic [3:0] negate_c;')
    add('  } lane_op_t;')
    add('')
    add('  typedef struct packed {')
    add('    logic valid;')
    add('    logic [2:0] least;')
    add('    logic [AGE_BITS-1:0] meta_age;')
    add('    logic [3:0][INDEX_BITS-1:0] w;')
    add('  } recip_op_t;')
    add('')

    def scalar(name, values, comment):
        add('  // %s' % comment)
        add('  localparam int %s [3:6] = %s;' % (name, sv_array(values, 2)))

    scalar('FRAME_PERIOD', [e.ii for e in engines], 'frame period (II) in cycles')
    scalar('TONE_AGES', [e.ages for e in engines], 'frames a tone stays in the engine')
    scalar('TONE_LATENCY', [e.latency for e in engines], 'cycles from admission to the last set')
    scalar('WORD_COUNT', [len(e.words) for e in engines], 'context words')
    scalar('RECIP_PORT_SIZE', [len(t.recip_inputs) for t in all_tables], 'reciprocal unit read inputs')
    add('')

    def table(name, kind, dims, values, comment):
        add('  // %s' % comment)
        add('  localparam %s %s [3:6]%s = %s;' % (kind, name, ''.join('[%s]' % d for d in dims),
                                                sv_array(values, 2)))
        add('')

    table('WORD_KIND', 'int', ['MAX_WORDS'],
          [pad([WORD_KIND_CODE[w.kind] for w in e.words], max_words, -1) for e in engines],
          'context words: kind, age, the word it shifts from and its Gram field')
    table('WORD_AGE', 'int', ['MAX_WORDS'],
          [pad([w.age for w in e.words], max_words, 0) for e in engines], 'age of each word')
    table('WORD_SHIFT', 'int', ['MAX_WORDS'],
          [pad([w.shift for w in e.words], max_words, -1) for e in engines],
          'word of the previous age shifted in at the frame end, or -1')
    table('WORD_LOAD', 'int', ['MAX_WORDS'],
          [pad([w.load for w in e.words], max_words, -1) for e in engines],
          'Gram field loaded at admission, or -1')

    def per_cycle_lane(tables, getter, fill):
        engine = tables.engine
        rows = []
        for cycle in range(max_ii):
            row = []
            for lane in range(max_lanes):
                value = fill
                if cycle < engine.ii and lane < engine.lanes:
                    value = getter(tables, cycle, lane)
                row.append(value)
            rows.append(row)
        return rows

    def write_of(kind):
        def getter(tables, cycle, lane):
            target = tables.lane_writes.get((cycle, lane))
            return target[1] if target and target[0] == kind else -1
        return getter

    table('LANE_WRITE_WORD', 'int', ['MAX_PERIOD', 'MAX_LANES'],
          [per_cycle_lane(t, write_of('word'), -1) for t in all_tables],
          'lane writes by write cycle: context word, register file entry, set field')
    table('LANE_WRITE_ENTRY', 'int', ['MAX_PERIOD', 'MAX_LANES'],
          [per_cycle_lane(t, write_of('entry'), -1) for t in all_tables], 'register file entry or -1')
    table('LANE_WRITE_FIELD', 'int', ['MAX_PERIOD', 'MAX_LANES'],
          [per_cycle_lane(t, write_of('field'), -1) for t in all_tables], 'set field or -1')
    table('RECIP_WRITE_WORD', 'int', ['MAX_PERIOD'],
          [pad([t.recip_writes.get(c, -1) for c in range(t.engine.ii)], max_ii, -1) for t in all_tables],
          'reciprocal writes by write cycle')
    table('LANE_ENTRIES', 'int', ['MAX_LANES'],
          [pad([t.entries[lane] for lane in range(t.engine.lanes)], max_lanes, 0) for t in all_tables],
          'register file entries of each lane')

    sizes = []
    inputs = []
    for t in all_tables:
        size_rows = []
        input_rows = []
        for lane in range(max_lanes):
            size_row = []
            input_row = []
            for port in PORTS:
                listed = t.port_inputs.get((lane, port), [])
                size_row.append(len(listed))
                input_row.append(pad(listed, max_inputs, -2))
            size_rows.append(size_row)
            input_rows.append(input_row)
        sizes.append(size_rows)
        inputs.append(input_rows)
    table('PORT_SIZE', 'int', ['MAX_LANES', '3'], sizes, 'inputs of the x, c and r read ports of each lane')
    table('PORT_INPUT', 'int', ['MAX_LANES', '3', 'MAX_INPUTS'], inputs,
          'context word of each port input; r input 0 is the reciprocal broadcast')
    table('RECIP_PORT_INPUT', 'int', ['MAX_RECIP_INPUTS'],
          [pad(t.recip_inputs, max_recip_inputs, -2) for t in all_tables],
          'pivot words read by the reciprocal unit')

    add('  // lane operations by read cycle')
    add('  localparam lane_op_t LANE_OP [3:6][MAX_PERIOD][MAX_LANES] = \'{')
    blocks = []
    for t in all_tables:
        rows = []
        for cycle in range(max_ii):
            entries = []
            for lane in range(max_lanes):
                fields = t.lane_ops.get((cycle, lane))
                if fields is None:
                    entries.append("%d'h0" % LANE_OP_BITS)
                else:
                    entries.append("%d'h%x" % (LANE_OP_BITS, lane_op_word(fields)))
            keys = [t.lane_ops[(cycle, lane)]['key'] if (cycle, lane) in t.lane_ops else '-'
                    for lane in range(max_lanes)]
            rows.append("      '{%s}" % ', '.join(entries)
                        + ('' if cycle == max_ii - 1 else ',')
                        + ('  // %d: %s' % (cycle, ' '.join(keys)) if cycle < t.engine.ii else ''))
        blocks.append("    // LANES = %d\n    '{\n%s\n    }" % (t.engine.lanes, '\n'.join(rows)))
    add(',\n'.join(blocks))
    add('  };')
    add('')
    add('  // reciprocal operations by read cycle')
    add('  localparam recip_op_t RECIP_OP [3:6][MAX_PERIOD] = \'{')
    blocks = []
    for t in all_tables:
        entries = []
        for cycle in range(max_ii):
            fields = t.recip_ops.get(cycle)
            if fields is None:
                entries.append("%d'h0" % RECIP_OP_BITS)
            else:
                entries.append("%d'h%x" % (RECIP_OP_BITS, recip_op_word(fields)))
        blocks.append("    '{%s}" % ', '.join(entries))
    add(',\n'.join(blocks) + '};')
    add('')
    table('PACK_CYCLE', 'int', ['4'], [[c for c, _ in t.packs] for t in all_tables],
          'set P0 to P3: cycle of the last field write, and the age of the tone then')
    table('PACK_AGE', 'int', ['4'], [[a for _, a in t.packs] for t in all_tables], 'age at that cycle')
    add('  // least stream count of the sets P0 to P3')
    add("  localparam int PACK_LEAST [4] = '{%s};" % ', '.join(str(v) for v in PACK_LEAST))
    add('')
    names = ('FIRST_LANE', 'FIRST_CYCLE', 'FIRST_AGE', 'SECOND_LANE', 'SECOND_CYCLE', 'SECOND_AGE')
    add('  // pivot pairs: lane (-1 for the Gram load), write cycle and age of each pivot')
    for position, name in enumerate(names):
        add("  localparam int PAIR_%s [3:6][PAIRS] = %s;"
            % (name, sv_array([[pair[position] for pair in t.pairs] for t in all_tables], 2)))
    add('')
    add('  // accessors, which also serve generate conditions')
    accessors = [
        ('frame_period', 'FRAME_PERIOD[lanes]', ''),
        ('tone_ages', 'TONE_AGES[lanes]', ''),
        ('word_count', 'WORD_COUNT[lanes]', ''),
        ('word_kind', 'WORD_KIND[lanes][index]', ', int index'),
        ('word_age', 'WORD_AGE[lanes][index]', ', int index'),
        ('word_shift', 'WORD_SHIFT[lanes][index]', ', int index'),
        ('word_load', 'WORD_LOAD[lanes][index]', ', int index'),
        ('lane_entries', 'LANE_ENTRIES[lanes][lane]', ', int lane'),
        ('port_size', 'PORT_SIZE[lanes][lane][port]', ', int lane, int port'),
        ('port_input', 'PORT_INPUT[lanes][lane][port][index]', ', int lane, int port, int index'),
        ('recip_port_size', 'RECIP_PORT_SIZE[lanes]', ''),
        ('recip_port_input', 'RECIP_PORT_INPUT[lanes][index]', ', int index'),
    ] + [('pair_' + name.lower(), 'PAIR_%s[lanes][pair]' % name, ', int pair') for name in names]
    for name, expression, arguments in accessors:
        add('  function automatic int %s(int lanes%s);' % (name, arguments))
        add('    return %s;' % expression)
        add('  endfunction')
        add('')
    add('endpackage')
    return '\n'.join(lines) + '\n'


# report

def summary(tables):
    engine = tables.engine
    lane_ops = sum(1 for op in engine.ops if op.kind != 'recip')
    recips = sum(1 for op in engine.ops if op.kind == 'recip')
    bits = {'pivot': 16, 'complex': 32, 'recip': 20}
    storage = sum(bits[word.kind] for word in engine.words)
    widest = max(len(inputs) for inputs in tables.port_inputs.values())
    return ('LANES %d: II %d, latency %d, S %d, lanes %.0f%% busy, reciprocal %.0f%% busy, '
            'worst pivot recurrence %d, %d context words (%d bits), widest read port %d, '
            'register file entries %d'
            % (engine.lanes, engine.ii, engine.latency, engine.ages,
               100.0 * lane_ops / (engine.lanes * engine.ii), 100.0 * recips / engine.ii,
               worst_recurrence(engine), len(engine.words), storage, widest,
               sum(tables.entries.values())))


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--output', default=str(Path(__file__).resolve().parents[1]
                                                / 'rtl' / 'ldl_schedule_pkg.sv'))
    parser.add_argument('--check', action='store_true', help='check only, write nothing')
    args = parser.parse_args(argv)
    all_tables = []
    for lanes in LANE_RANGE:
        try:
            engine = build_engine(lanes)
            check(engine)
        except ScheduleError as error:
            print('LANES %d: %s check failed' % (lanes, error.check), file=sys.stderr)
            for message in error.messages:
                print('  ' + message, file=sys.stderr)
            return 1
        tables = build_tables(engine)
        all_tables.append(tables)
        print(summary(tables))
    if not args.check:
        Path(args.output).write_text(emit_package(all_tables))
        print('wrote %s' % args.output)
    return 0


if __name__ == '__main__':
    sys.exit(main())
