# ------------------------------------------------------------------------------
# netlist.py             Structural Verilog reader for routed netlists
# ------------------------------------------------------------------------------

import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<directive>`[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_$][A-Za-z0-9_$]*)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<punct>&&&|[^\s])
""", re.S | re.X)

DIRECTIONS = ("input", "output", "inout")
NET_KINDS = ("wire", "reg", "logic", "tri", "supply0", "supply1")
SKIPPED = {"primitive": "endprimitive", "specify": "endspecify",
           "function": "endfunction", "task": "endtask", "table": "endtable"}


class NetlistError(Exception):
    pass


def tokens(text, path):
    result = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment", "directive"):
            continue
        value = match.group()
        if kind == "escaped":
            result.append(("name", value))
        else:
            result.append((kind, value))
    if not result:
        raise NetlistError(f"{path}: no Verilog text")
    return result


class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def pin_bits(self, port):
        """Bit numbers of a port, most significant first."""
        if port in self.ranges:
            msb, lsb = self.ranges[port]
            step = -1 if msb >= lsb else 1
            return list(range(msb, lsb + step, step))
        return [None]


class Instance:
    def __init__(self, cell, name, connections):
        self.cell = cell
        self.name = name
        self.connections = connections


# ------------------------------------------------------------------------------
# Parser
# ------------------------------------------------------------------------------

class Parser:
    def __init__(self, path, keep_bodies=True):
        self.path = path
        self.items = tokens(open(path).read(), path)
        self.position = 0
        self.keep_bodies = keep_bodies

    def peek(self, offset=0):
        index = self.position + offset
        return self.items[index] if index < len(self.items) else ("end", "")

    def take(self, expected=None):
        item = self.peek()
        if item[0] == "end":
            raise NetlistError(f"{self.path}: text ends early")
        if expected is not None and item[1] != expected:
            raise NetlistError(f"{self.path}: '{expected}' expected, found '{item[1]}' "
                               f"near token {self.position}")
        self.position += 1
        return item

    def skip_to(self, word):
        while self.take()[1] != word:
            pass

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            kind, value = self.take()
            if value in ("module", "macromodule"):
                module = self.module()
                found[module.name] = module
            elif value in SKIPPED:
                self.skip_to(SKIPPED[value])
        return found

    def module(self):
        module = Module(self.take()[1], self.path)
        if self.peek()[1] == "#":
            self.take()
            self.balanced("(", ")")
        if self.peek()[1] == "(":
            self.header(module)
        self.take(";")
        while True:
            kind, value = self.take()
            if value == "endmodule":
                return module
            if value in DIRECTIONS:
                self.declaration(module, value)
            elif value in NET_KINDS:
                self.declaration(module, None)
            elif value in SKIPPED:
                self.skip_to(SKIPPED[value])
            elif not self.keep_bodies:
                # A model is read for its ports alone
                continue
            elif value == "assign":
                self.assign(module)
            elif kind == "name" and self.peek()[0] == "name":
                self.instance(module, value)
            elif kind == "name" and self.peek()[1] == "#":
                self.take()
                self.balanced("(", ")")
                self.instance(module, value)
            else:
                raise NetlistError(f"{self.path}: '{value}' in {module.name} is no structural statement")

    def balanced(self, opening, closing):
        self.take(opening)
        depth = 1
        while depth:
            value = self.take()[1]
            if value == opening:
                depth += 1
            elif value == closing:
                depth -= 1

    def range(self):
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    def header(self, module):
        self.take("(")
        direction = None
        width = None
        while True:
            kind, value = self.take()
            if value == ")":
                return
            if value in DIRECTIONS:
                direction = value
                width = None
            elif value in NET_KINDS or value == "signed":
                continue
            elif value == "[":
                self.position -= 1
                width = self.range()
            elif value == ",":
                continue
            elif kind == "name":
                module.ports.append(value)
                if direction:
                    module.directions[value] = direction
                    if width:
                        module.ranges[value] = width
            else:
                raise NetlistError(f"{self.path}: port list of {module.name} holds '{value}'")

    def declaration(self, module, direction):
        width = None
        while True:
            kind, value = self.take()
            if value == ";":
                return
            if value in NET_KINDS or value == "signed" or value == ",":
                continue
            if value == "[":
                self.position -= 1
                width = self.range()
            elif value == "=":
                # A declaration with a value, as in a model's wire
                while self.peek()[1] not in (",", ";"):
                    self.take()
            elif kind == "name":
                if direction:
                    module.directions[value] = direction
                if width:
                    module.ranges[value] = width
            else:
                raise NetlistError(f"{self.path}: declaration in {module.name} holds '{value}'")

    def expression(self, module):
        """Bits of an expression, most significant first."""
        kind, value = self.take()
        if value == "{":
            bits = []
            while True:
                bits += self.expression(module)
                separator = self.take()[1]
                if separator == "}":
                    return bits
                if separator != ",":
                    raise NetlistError(f"{self.path}: '{separator}' in a concatenation")
        if kind == "number":
            return constant_bits(value)
        if kind != "name":
            raise NetlistError(f"{self.path}: '{value}' in a connection of {module.name}")
        if self.peek()[1] == "[":
            self.take()
            high = int(self.take()[1])
            if self.peek()[1] == ":":
                self.take()
                low = int(self.take()[1])
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{value}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{value}[{high}]"]
        return module.bits(value)

    def instance(self, module, cell):
        name = self.take()[1]
        self.take("(")
        connections = {}
        while self.peek()[1] != ")":
            if self.peek()[1] == ",":
                self.take()
                continue
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            connections[pin] = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append(Instance(cell, name, connections))

    def assign(self, module):
        while True:
            left = self.expression(module)
            self.take("=")
            right = self.expression(module)
            if len(left) != len(right):
                raise NetlistError(f"{self.path}: assign of {len(right)} bits to {len(left)} in {module.name}")
            module.assigns += list(zip(left, right))
            if self.take()[1] == ";":
                return


def constant_bits(text):
    if "'" not in text:
        return ["1'b0" if bit == "0" else "1'b1" for bit in format(int(text), "032b")]
    size, value = text.split("'")
    base = value.lstrip("sS")[0].lower()
    digits = value.lstrip("sS")[1:].replace("_", "").lower()
    per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if per_digit is None:
        bits = format(int(digits), "b")
    else:
        bits = "".join(digit * per_digit if digit in "xz?" else format(int(digit, 16), f"0{per_digit}b")
                       for digit in digits)
    width = int(size) if size else len(bits)
    bits = bits.rjust(width, "0")[-width:]
    return [f"1'b{bit}" for bit in bits]


def read(path, keep_bodies=True):
    return Parser(path, keep_bodies).modules()
