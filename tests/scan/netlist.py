# ============================================================================
# netlist.py: reader of structural Verilog netlists
# ============================================================================

import re

TOKEN = re.compile(
    r"\\(?P<escaped>\S+)"
    r"|(?P<constant>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)"
    r"|(?P<number>\d+)"
    r"|(?P<identifier>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<punct>[(){}\[\]:;,.=#])"
    r"|(?P<space>\s+)"
    r"|(?P<other>.)",
    re.S,
)


class NetlistError(Exception):
    pass


class Instance:
    """One cell or module instance: connections as pin -> list of bits."""

    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}  # name -> (direction, msb, lsb or None)
        self.vectors = {}  # name -> (msb, lsb) for every declared vector
        self.instances = []
        self.assigns = []  # (lhs bit, rhs bit)

    def port_bits(self, name):
        direction, msb, lsb = self.ports[name]
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]

    def all_port_bits(self):
        """(bit, direction) of every port bit."""
        result = []
        for name in self.port_order:
            direction = self.ports[name][0]
            for bit in self.port_bits(name):
                result.append((bit, direction))
        return result


def _strip_comments(text):
    text = re.sub(r"/\*.*?\*/", lambda m: "\n" * m.group(0).count("\n"), text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def _tokens(text):
    line = 1
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group(kind)
        if kind == "space":
            line += value.count("\n")
            continue
        if kind == "other":
            raise NetlistError(f"line {line}: unexpected character {value!r}")
        yield kind, value, line


class _Parser:
    def __init__(self, text, source):
        self.source = source
        self.tokens = list(_tokens(_strip_comments(text)))
        self.pos = 0

    def error(self, message):
        line = self.tokens[min(self.pos, len(self.tokens) - 1)][2] if self.tokens else 0
        return NetlistError(f"{self.source}:{line}: {message}")

    def peek(self):
        if self.pos >= len(self.tokens):
            return None, None
        kind, value, _ = self.tokens[self.pos]
        return kind, value

    def take(self, expected=None):
        if self.pos >= len(self.tokens):
            raise self.error("unexpected end of file")
        kind, value, line = self.tokens[self.pos]
        if expected is not None and value != expected:
            raise self.error(f"expected {expected!r}, found {value!r}")
        self.pos += 1
        return kind, value, line

    def name(self):
        kind, value, _ = self.take()
        if kind not in ("identifier", "escaped"):
            raise self.error(f"expected a name, found {value!r}")
        return value

    def number(self):
        kind, value, _ = self.take()
        if kind != "number":
            raise self.error(f"expected a number, found {value!r}")
        return int(value)

    def range_opt(self):
        if self.peek()[1] != "[":
            return None, None
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def modules(self):
        result = {}
        while self.peek()[0] is not None:
            kind, value = self.peek()
            if value != "module":
                raise self.error(f"expected 'module', found {value!r}")
            module = self.module()
            result[module.name] = module
        return result

    def module(self):
        self.take("module")
        module = Module(self.name())
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                module.port_order.append(self.name())
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            kind, value = self.peek()
            if value == "endmodule":
                self.take()
                break
            if value in ("input", "output", "inout"):
                self.declaration(module, value)
            elif value in ("wire", "tri", "supply0", "supply1"):
                self.declaration(module, None)
            elif value == "assign":
                self.assign(module)
            elif kind in ("identifier", "escaped"):
                self.instance(module)
            else:
                raise self.error(f"unexpected {value!r} in module {module.name}")
        for name in module.port_order:
            if name not in module.ports:
                raise self.error(f"port {name} of {module.name} has no direction")
        return module

    def declaration(self, module, direction):
        self.take()
        if self.peek()[1] == "wire":
            self.take()
        msb, lsb = self.range_opt()
        while True:
            name = self.name()
            if direction is not None:
                module.ports[name] = (direction, msb, lsb)
            if msb is not None:
                module.vectors[name] = (msb, lsb)
            if self.peek()[1] == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def expression(self, module):
        """Bits of a connection expression, most significant first."""
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if kind == "constant":
            self.take()
            return _constant_bits(value)
        if kind in ("identifier", "escaped"):
            name = self.name()
            if self.peek()[1] == "[":
                self.take("[")
                high = self.number()
                if self.peek()[1] == ":":
                    self.take(":")
                    low = self.number()
                    self.take("]")
                    step = -1 if high >= low else 1
                    return [f"{name}[{i}]" for i in range(high, low + step, step)]
                self.take("]")
                return [f"{name}[{high}]"]
            if name in module.vectors:
                msb, lsb = module.vectors[name]
                step = -1 if msb >= lsb else 1
                return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
            return [name]
        raise self.error(f"unexpected {value!r} in a connection")

    def assign(self, module):
        self.take("assign")
        lhs = self.expression(module)
        self.take("=")
        rhs = self.expression(module)
        self.take(";")
        if len(lhs) != len(rhs):
            raise self.error("assign with sides of different widths")
        module.assigns.extend(zip(lhs, rhs))

    def instance(self, module):
        cell = self.name()
        if self.peek()[1] == "#":
            raise self.error(f"parameters on instance of {cell} are not read")
        inst = Instance(cell, self.name())
        self.take("(")
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                raise self.error(f"positional connection on {inst.name}")
            self.take(".")
            pin = self.name()
            self.take("(")
            bits = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            inst.pins[pin] = bits
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append(inst)


def _constant_bits(text):
    match = re.fullmatch(r"(\d*)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_]+)", text)
    width = int(match.group(1)) if match.group(1) else 32
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(d, 16), "04b") if d not in "xXzZ" else d.lower() * 4 for d in digits)
    elif base == "o":
        bits = "".join(format(int(d, 8), "03b") if d not in "xXzZ" else d.lower() * 3 for d in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.lower().rjust(width, "0")[-width:]
    return [f"1'b{b}" for b in bits]


def read_netlist(path):
    """Modules of a netlist file, by name. Connections are expanded to single
    bits, most significant first. Behavioural code, parameters and positional
    connections stop the reader."""
    with open(path) as handle:
        text = handle.read()
    return _Parser(text, path).modules()
