"""Reader for the flat gate-level netlists of the layout flow, shared by the netlist checks."""
import csv
import re
from collections import defaultdict

KIT_CELL = re.compile(r"^(?P<base>[A-Za-z0-9]+)_ASAP7_75t_(?P<flavour>R|L|SL|SRAM)$")
FLAVOUR_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}

# Every output pin of the kit's standard cells, none of which is an input of another cell
KIT_OUTPUTS = {"CON", "GCLK", "H", "L", "Q", "QN", "SN", "Y"}

PHYSICAL_PREFIXES = ("TAPCELL", "FILLER", "DECAP")

# Spare table of a metal-only change: the release 1.2 columns and what each spare now does
USED_TABLE_HEADER = ["instance", "master", "x_um", "y_um", "width_um", "height_um", "tie_net", "group", "region",
                     "use"]

TOKEN = re.compile(
    r"\\(?P<escaped>\S+)"
    r"|(?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<punct>[()\[\]{}.,;:=#])"
    r"|(?P<other>\S)"
)


class NetlistError(Exception):
    pass


class Instance:
    __slots__ = ("name", "cell", "pins")

    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}

    @property
    def base(self):
        match = KIT_CELL.match(self.cell)
        return match.group("base") if match else None

    @property
    def flavour(self):
        match = KIT_CELL.match(self.cell)
        return FLAVOUR_NAMES[match.group("flavour")] if match else None

    @property
    def module(self):
        """Hierarchical path of the RTL instance that the cell came from."""
        if "." not in self.name:
            return "(top)"
        return self.name.rsplit(".", 1)[0]


def is_flop(base):
    return base is not None and base.startswith(("DFF", "SDF"))


def is_scan_flop(base):
    return base is not None and base.startswith("SDF")


def is_clock_gate(base):
    return base is not None and base.startswith("ICG")


def is_buffer(base):
    return base is not None and base.startswith(("BUF", "HB", "CKBUF"))


def is_inverter(base):
    return base is not None and base.startswith(("INV", "CKINV"))


def is_physical(base):
    return base is not None and base.startswith(PHYSICAL_PREFIXES)


def is_tie_low(base):
    return base is not None and base.startswith("TIELO")


def clean_name(name):
    """Instance or net name as a person writes it, without the escape."""
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, text):
        self.top = None
        self.ports = {}
        self.vectors = {}
        self.instances = {}
        self.aliases = {}
        self._parse(text)
        self._index()

    @classmethod
    def read(cls, path):
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise NetlistError(f"cannot read {path}: {error.strerror}")
        if not text.strip():
            raise NetlistError(f"{path} is empty")
        return cls(text)

    # Tokens and statements
    def _tokens(self, text):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        for match in TOKEN.finditer(text):
            kind = match.lastgroup
            if kind == "other":
                raise NetlistError(f"unexpected character {match.group()!r} near offset {match.start()}")
            if kind == "escaped":
                yield ("name", "\\" + match.group("escaped"))
            else:
                yield (kind, match.group())

    def _statements(self, text):
        statement = []
        for token in self._tokens(text):
            if token == ("punct", ";"):
                yield statement
                statement = []
            elif token == ("name", "endmodule"):
                if statement:
                    raise NetlistError(f"statement without ';' before endmodule: {self._show(statement)}")
                yield [token]
            else:
                statement.append(token)
        if statement:
            raise NetlistError(f"netlist ends inside a statement: {self._show(statement)}")

    @staticmethod
    def _show(statement):
        return " ".join(value for _, value in statement[:12])

    def _parse(self, text):
        modules = []
        inside = False
        for statement in self._statements(text):
            keyword = statement[0][1] if statement else None
            if keyword == "module":
                if inside:
                    raise NetlistError("module inside a module")
                inside = True
                modules.append(statement[1][1])
                if len(modules) > 1:
                    raise NetlistError(
                        f"more than one module ({', '.join(modules)}): only flat netlists are read")
                self.top = clean_name(modules[0])
            elif keyword == "endmodule":
                inside = False
            elif not inside:
                raise NetlistError(f"statement outside a module: {self._show(statement)}")
            elif keyword in ("input", "output", "inout", "wire"):
                self._declaration(statement)
            elif keyword == "assign":
                self._assign(statement)
            else:
                self._instance(statement)
        if self.top is None:
            raise NetlistError("no module in the netlist")
        if inside:
            raise NetlistError("the module has no endmodule")

    def _declaration(self, statement):
        kind = statement[0][1]
        rest = statement[1:]
        if rest and rest[0][1] in ("wire", "reg"):
            rest = rest[1:]
        width = None
        if rest and rest[0][1] == "[":
            try:
                width = (int(rest[1][1]), int(rest[3][1]))
            except (IndexError, ValueError):
                raise NetlistError(f"unread range in: {self._show(statement)}")
            if rest[2][1] != ":" or rest[4][1] != "]":
                raise NetlistError(f"unread range in: {self._show(statement)}")
            rest = rest[5:]
        names = [value for kind_, value in rest if kind_ == "name"]
        if not names or any(value != "," for kind_, value in rest if kind_ != "name"):
            raise NetlistError(f"unread declaration: {self._show(statement)}")
        for name in names:
            if width is not None:
                self.vectors[name] = width
            if kind != "wire":
                for bit in self._expand_name(name):
                    self.ports[bit] = kind

    def _expand_name(self, name):
        if name not in self.vectors:
            return [name]
        high, low = self.vectors[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def _expression(self, tokens):
        """Net bits of a connection, most significant first."""
        bits = []
        position = 0
        concatenation = tokens and tokens[0][1] == "{"
        if concatenation:
            if tokens[-1][1] != "}":
                raise NetlistError(f"unread concatenation: {self._show(tokens)}")
            tokens = tokens[1:-1]
        while position < len(tokens):
            kind, value = tokens[position]
            if kind == "number":
                bits.extend(self._constant(value))
                position += 1
            elif kind == "name":
                following = tokens[position + 1][1] if position + 1 < len(tokens) else None
                if following == "[":
                    select = [token[1] for token in tokens[position + 2:position + 6]]
                    try:
                        if len(select) >= 2 and select[1] == "]":
                            bits.append(f"{value}[{int(select[0])}]")
                            position += 4
                        elif len(select) == 4 and select[1] == ":" and select[3] == "]":
                            high, low = int(select[0]), int(select[2])
                            step = -1 if high >= low else 1
                            bits.extend(f"{value}[{index}]" for index in range(high, low + step, step))
                            position += 6
                        else:
                            raise ValueError
                    except ValueError:
                        raise NetlistError(f"unread select: {self._show(tokens)}")
                else:
                    bits.extend(self._expand_name(value))
                    position += 1
            else:
                raise NetlistError(f"unread connection: {self._show(tokens)}")
            if position < len(tokens):
                if not concatenation or tokens[position][1] != ",":
                    raise NetlistError(f"unread connection: {self._show(tokens)}")
                position += 1
        return bits

    @staticmethod
    def _constant(value):
        if "'" not in value:
            raise NetlistError(f"unsized constant {value} in a connection")
        size, digits = value.split("'")
        base = digits[0].lower() if digits[0] not in "sS" else digits[1].lower()
        digits = digits.lstrip("sS")[1:].replace("_", "")
        if base == "b":
            text = digits
        elif base == "h":
            text = "".join(f"{int(digit, 16):04b}" if digit not in "xXzZ" else digit * 4 for digit in digits)
        else:
            text = f"{int(digits, 8 if base == 'o' else 10):b}"
        width = int(size) if size else len(text)
        text = text.rjust(width, "0")[-width:]
        return [f"1'b{bit.lower()}" for bit in text]

    def _assign(self, statement):
        try:
            split = [value for _, value in statement].index("=")
        except ValueError:
            raise NetlistError(f"unread assign: {self._show(statement)}")
        left = self._expression(statement[1:split])
        right = self._expression(statement[split + 1:])
        if len(left) != len(right):
            raise NetlistError(f"assign of unequal widths: {self._show(statement)}")
        for target, source in zip(left, right):
            self.aliases[target] = source

    def _instance(self, statement):
        if len(statement) < 4 or statement[0][0] != "name" or statement[1][0] != "name":
            raise NetlistError(f"unread statement: {self._show(statement)}")
        if statement[1][1] == "#" or statement[1][1] == "(":
            raise NetlistError(f"parameters or unnamed instance: {self._show(statement)}")
        cell, name = statement[0][1], clean_name(statement[1][1])
        if statement[2][1] != "(" or statement[-1][1] != ")":
            raise NetlistError(f"unread instance: {self._show(statement)}")
        if name in self.instances:
            raise NetlistError(f"instance {name} appears twice")
        instance = Instance(name, clean_name(cell))
        body = statement[3:-1]
        position = 0
        while position < len(body):
            if body[position][1] != "." or position + 2 >= len(body) or body[position + 2][1] != "(":
                raise NetlistError(f"only named connections are read, in {name}")
            pin = body[position + 1][1]
            depth = 0
            end = position + 2
            while True:
                value = body[end][1]
                if value == "(":
                    depth += 1
                elif value == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
                if end >= len(body):
                    raise NetlistError(f"unbalanced connection of {pin} in {name}")
            inner = body[position + 3:end]
            instance.pins[pin] = self._expression(inner) if inner else []
            position = end + 1
            if position < len(body):
                if body[position][1] != ",":
                    raise NetlistError(f"unread connection list in {name}")
                position += 1
        self.instances[name] = instance

    # Connectivity
    def resolve(self, net):
        """Follows assign statements to the net that carries the value."""
        seen = set()
        while net in self.aliases:
            if net in seen:
                raise NetlistError(f"assign loop through {net}")
            seen.add(net)
            net = self.aliases[net]
        return net

    def _index(self):
        self.loads = defaultdict(list)
        self.drivers = defaultdict(list)
        for instance in self.instances.values():
            kit = KIT_CELL.match(instance.cell) is not None
            for pin, bits in instance.pins.items():
                for bit in bits:
                    net = self.resolve(bit)
                    if kit and pin in KIT_OUTPUTS:
                        self.drivers[net].append((instance, pin))
                    else:
                        self.loads[net].append((instance, pin))
        self.port_nets = {}
        for port, direction in self.ports.items():
            net = self.resolve(port)
            self.port_nets.setdefault(net, []).append(port)
            if direction == "input":
                self.drivers[net].append((None, port))

    def net_of(self, instance, pin):
        bits = instance.pins.get(pin)
        if not bits:
            return None
        if len(bits) != 1:
            raise NetlistError(f"pin {pin} of {instance.name} is a bus")
        return self.resolve(bits[0])

    def output_ports_on(self, net):
        return [port for port in self.port_nets.get(net, []) if self.ports[port] == "output"]


def tied_low(netlist, net):
    """True for a constant 0 or a net whose only driver is a TIELO cell."""
    if net == "1'b0":
        return True
    drivers = netlist.drivers.get(net, [])
    return len(drivers) == 1 and drivers[0][0] is not None and is_tie_low(drivers[0][0].base)


def spare_flops(netlist, prefix):
    """Flops named with the spare prefix, which sit off the chains with their inputs tied low."""
    spares = [instance for instance in netlist.instances.values()
              if is_flop(instance.base) and instance.name.startswith(prefix)]
    if not spares:
        raise NetlistError(f"no flop is named {prefix}*, so no spare flop is found")
    return spares


def spare_uses(path):
    """Use of every cell of a spare table, empty for a free spare."""
    try:
        with open(path, newline="") as handle:
            rows = list(csv.reader(handle))
    except OSError as error:
        raise NetlistError(f"cannot read the spare table {path}: {error.strerror}")
    if not rows or [field.strip() for field in rows[0]] != USED_TABLE_HEADER:
        raise NetlistError(f"the spare table {path} does not start with the header {','.join(USED_TABLE_HEADER)}")
    uses = {}
    for number, fields in enumerate(rows[1:], start=2):
        if not any(field.strip() for field in fields):
            continue
        if len(fields) != len(USED_TABLE_HEADER):
            raise NetlistError(f"line {number} of the spare table has {len(fields)} fields")
        name = fields[0].strip()
        if name in uses:
            raise NetlistError(f"{name} is twice in the spare table")
        uses[name] = fields[-1].strip()
    if not uses:
        raise NetlistError(f"the spare table {path} has no rows")
    return uses


def split_spare_flops(netlist, prefix, uses):
    """Free and used spare flops, once the table and the netlist agree on the spare cells."""
    flops = spare_flops(netlist, prefix)
    absent = sorted(name for name in uses if name not in netlist.instances)
    if absent:
        more = f" (and {len(absent) - 1} more)" if len(absent) > 1 else ""
        raise NetlistError(f"{absent[0]} of the spare table is not in the netlist{more}")
    unlisted = sorted(flop.name for flop in flops if flop.name not in uses)
    if unlisted:
        raise NetlistError(f"spare flop {unlisted[0]} is not in the spare table")
    free = {flop.name for flop in flops if not uses[flop.name]}
    used = {flop.name: uses[flop.name] for flop in flops if uses[flop.name]}
    return free, used


def clock_source(netlist, net, memo):
    """Returns ('gate', name), ('port', name) or ('logic', cell) for the first element that is not a
    buffer or inverter on the way back from a clock pin."""
    path = []
    while net not in memo:
        path.append(net)
        drivers = netlist.drivers.get(net, [])
        if len(drivers) != 1:
            raise NetlistError(f"clock net {net} has {len(drivers)} drivers")
        instance, pin = drivers[0]
        if instance is None:
            result = ("port", pin)
            break
        if is_clock_gate(instance.base):
            result = ("gate", instance.name)
            break
        if is_buffer(instance.base) or is_inverter(instance.base):
            net = netlist.net_of(instance, "A")
            if net is None:
                raise NetlistError(f"clock buffer {instance.name} has no input")
            if net in path:
                raise NetlistError(f"clock loop through {instance.name}")
            continue
        result = ("logic", instance.cell)
        break
    else:
        result = memo[net]
    for visited in path:
        memo[visited] = result
    return result


def clock_port(netlist, net, memo):
    """Clock port behind a clock pin, through buffers, inverters and clock gates."""
    for _ in range(64):
        kind, name = clock_source(netlist, net, memo)
        if kind != "gate":
            return kind, name
        net = netlist.net_of(netlist.instances[name], "CLK")
        if net is None:
            raise NetlistError(f"clock gate {name} has no clock input")
    raise NetlistError(f"more than 64 clock gates in series above {net}")
