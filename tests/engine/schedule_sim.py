"""Cycle model of the engine as its schedule tables drive it, with the reference arithmetic."""

import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / 'model'))
sys.path.insert(0, str(ROOT / 'scripts'))

import gen_schedule as gs  # noqa: E402
import ldl_model as lm  # noqa: E402
from recip_table import recip  # noqa: E402

KIND_NAME = {code: name for name, code in gs.KIND_CODE.items()}
PERM_OF_PACK = {1: 2, 2: 1, 3: 0}


def transform(value, clamp, negate):
    """An operand's imaginary part as the lane reads it."""
    re, im = value
    if clamp:
        im = max(im, -32767)
    if negate:
        im = -im
    return re, im


def field_mask(field, n):
    if field < 6:
        position = {0: 1, 1: 2, 2: 2, 3: 3, 4: 3, 5: 3}[field]
    else:
        position = field - 6
    return position < n


class EngineModel:
    """Runs tones through the tables; admits one tone per frame while any wait."""

    def __init__(self, tables):
        self.tables = tables
        engine = tables.engine
        self.ii = engine.ii
        self.ages = engine.ages
        self.lanes = engine.lanes
        self.words = [None] * len(engine.words)
        self.meta = [None] * self.ages
        self.controls = [None] * self.lanes
        self.recip_control = None
        self.lane_pipe = [[None] * gs.LANE_WRITE for _ in range(self.lanes)]
        self.recip_pipe = [None] * gs.RECIP_WRITE
        self.entries = [dict() for _ in range(self.lanes)]
        self.fields = [0] * 10
        self.set_out = None
        self.sets = []
        self.nonpositive = []
        self.cycle = 0
        self.time = 0

    def decode(self, op):
        meta = self.meta[op['meta_age']]
        if meta is None or meta['n'] < op['least']:
            return None
        return dict(op, n=meta['n'], tone=meta['tone'])

    def read_port(self, lane, port, index):
        word = self.tables.port_inputs[(lane, port)][index]
        if word == gs.BROADCAST:
            return ('broadcast',)
        return self.words[word]

    def execute(self, lane, control):
        n = control['n']
        kind = KIND_NAME[control['kind']]
        x = c = r = None
        if kind in ('prod', 'scale'):
            x = transform(self.read_port(lane, 'x', control['x'][n - 1]),
                          control['clamp_x'][n - 1], control['negate_x'][n - 1])
        if kind in ('prod', 'madd', 'msub'):
            word = self.read_port(lane, 'c', control['c'][n - 1])
            if not isinstance(word, tuple):
                word = (word, 0)
            c = transform(word, control['clamp_c'][n - 1], control['negate_c'][n - 1])
        if kind != 'prod':
            source = self.read_port(lane, 'r', control['r'][n - 1])
            if source == ('broadcast',):
                source = self.recip_pipe[-1]['result']
            r = source
        if kind == 'prod':
            return lm.prod(x, c)
        if kind in ('madd', 'msub'):
            if control['entry'] == 0:
                product = self.lane_pipe[lane][-1]['result']
            else:
                product = self.entries[lane][control['entry'] - 1]
            function = lm.madd if kind == 'madd' else lm.msub
            return function(c, product, r)
        if kind == 'scale':
            return lm.scale(x, r)
        return lm.fmtr(r)

    def step(self, tone_source):
        """One clock cycle; tone_source() gives (tone, n, words) or None."""
        ii = self.ii
        cycle = self.cycle
        tables = self.tables

        # results of this cycle, from the registered controls
        issued = [None] * self.lanes
        for lane in range(self.lanes):
            control = self.controls[lane]
            if control is not None:
                issued[lane] = dict(control, result=self.execute(lane, control))
        recip_issued = None
        if self.recip_control is not None:
            control = self.recip_control
            n = control['n']
            word = self.words[tables.recip_inputs[control['w'][n - 1]]]
            m, e, nonpositive = recip(word)
            if nonpositive:
                self.nonpositive.append((self.time, control['tone']))
            recip_issued = dict(control, result=(m, e))

        # set output of this cycle
        if self.set_out is not None:
            self.sets.append(self.set_out)
        self.set_out = None
        for pack, (pack_cycle, pack_age) in enumerate(tables.packs):
            meta = self.meta[pack_age]
            if pack_cycle != cycle or meta is None or meta['n'] < gs.PACK_LEAST[pack]:
                continue
            n = meta['n']
            fields = list(self.fields)
            for lane in range(self.lanes):
                writer = self.lane_pipe[lane][-1]
                target = tables.lane_writes.get((cycle, lane))
                if writer is not None and target and target[0] == 'field':
                    fields[target[1]] = writer['result']
            data = 0
            for field, value in enumerate(fields):
                if not field_mask(field, n):
                    continue
                if field < 6:
                    data |= ((value[0] & 0xFFFF) | ((value[1] & 0xFFFF) << 16)) << (32 * field)
                else:
                    data |= (value & 0xFFFF) << (192 + 16 * (field - 6))
            perm = n - 1 if pack == 0 else PERM_OF_PACK[pack]
            last = pack == 3 or n == 1
            self.set_out = dict(tone=meta['tone'], index=pack, perm=perm, last=last, data=data)

        # writes at the end of the cycle
        updates = {}
        for lane in range(self.lanes):
            writer = self.lane_pipe[lane][-1]
            if writer is None:
                continue
            target = tables.lane_writes.get((cycle, lane))
            if target is None:
                continue
            kind, index = target
            if kind == 'word':
                result = writer['result']
                updates[index] = result[0] if tables.engine.words[index].kind == 'pivot' else result
            elif kind == 'entry':
                self.entries[lane][index] = writer['result']
            else:
                self.fields[index] = writer['result']
        recip_writer = self.recip_pipe[-1]
        if recip_writer is not None and cycle in tables.recip_writes:
            updates[tables.recip_writes[cycle]] = recip_writer['result']
        if cycle == gs.LOAD_WRITE and self.meta[0] is not None:
            words = self.meta[0]['words']
            for word in tables.engine.words:
                if word.load >= 0:
                    if word.kind == 'pivot':
                        updates[word.index] = words[word.load]
                    else:
                        updates[word.index] = (words[word.load], words[word.load + 1])
        if cycle == ii - 1:
            for word in tables.engine.words:
                if word.shift >= 0 and self.meta[word.age - 1] is not None:
                    assert word.index not in updates
                    updates[word.index] = self.words[word.shift]
        for index, value in updates.items():
            self.words[index] = value

        # pipelines advance
        for lane in range(self.lanes):
            self.lane_pipe[lane] = [issued[lane]] + self.lane_pipe[lane][:-1]
        self.recip_pipe = [recip_issued] + self.recip_pipe[:-1]

        # controls for the next cycle, from the metadata of this cycle
        next_cycle = (cycle + 1) % ii
        for lane in range(self.lanes):
            op = tables.lane_ops.get((next_cycle, lane))
            self.controls[lane] = self.decode(op) if op else None
        op = tables.recip_ops.get(next_cycle)
        self.recip_control = self.decode(op) if op else None

        # metadata: shift at the frame end, admission, then the Gram data a cycle later
        if cycle == ii - 1:
            self.meta = [None] + self.meta[:-1]
            admitted = tone_source()
            if admitted is not None:
                tone, n, words = admitted
                self.meta[0] = dict(tone=tone, n=n, words=words)
        self.cycle = next_cycle
        self.time += 1

    def busy(self):
        return any(meta is not None for meta in self.meta)


def run(tables, tones):
    """tones: list of (tone, n, words). Returns the sets and the reciprocal flags."""
    queue = list(tones)
    model = EngineModel(tables)

    def source():
        return queue.pop(0) if queue else None

    model.step(source)
    while queue or model.busy() or model.set_out is not None:
        model.step(source)
    for _ in range(8):
        model.step(source)
    return model.sets, model.nonpositive


def reference(tones):
    """Sets in the order the engine sends them, from the reference model."""
    expected = []
    flags = []
    for tone, n, words in tones:
        sets, nonpositive = lm.factor_tone(words, n)
        flags.append(nonpositive)
        for factor_set in sets:
            expected.append(dict(tone=tone, index=factor_set.index, perm=factor_set.perm,
                                 last=factor_set is sets[-1], data=factor_set.data))
    return expected, flags
