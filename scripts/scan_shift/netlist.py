"""Flat gate-level netlist reader."""

import re

TOKEN = re.compile(
    r"(\\\S+)"                                    # escaped identifier
    r"|([A-Za-z_][A-Za-z0-9_$]*)"                 # identifier
    r"|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)"   # sized constant
    r"|(\d+)"                                     # number
    r"|([()\[\]{}.,;:=#])"                        # punctuation
    r"|(\S)"                                      # anything else
)
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|`[^\n]*", re.S)
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}
CONSTANT_BITS = {"0": "1'b0", "1": "1'b1", "x": "1'bx", "z": "1'bz", "?": "1'bz"}


class NetlistError(Exception):
    pass


class Instance:
    __slots__ = ("master", "name", "pins")

    def __init__(self, master, name, pins):
        self.master = master
        self.name = name
        self.pins = pins


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = []          # port names in header order
        self.directions = {}     # port name -> input, output or inout
        self.ranges = {}         # net or port name -> (msb, lsb)
        self.instances = []
        self.assigns = []        # (target bits, source bits)

    def bits_of(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def width(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            return abs(msb - lsb) + 1
        return 1


class Parser:
    def __init__(self, text):
        text = COMMENT.sub(" ", text)
        self.tokens = []
        for match in TOKEN.finditer(text):
            token = match.group(0)
            if match.group(6) is not None:
                raise NetlistError(f"unexpected character {token!r}")
            self.tokens.append(token)
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError("unexpected end of file")
        if expected is not None and token != expected:
            raise NetlistError(f"expected {expected!r}, found {token!r} near token {self.position}")
        self.position += 1
        return token

    def range(self):
        self.take("[")
        msb = int(self.take())
        if self.peek() == ":":
            self.take(":")
            lsb = int(self.take())
        else:
            lsb = msb
        self.take("]")
        return msb, lsb

    def expression(self, netlist):
        """Return the bits of one connection, most significant first."""
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(netlist)
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if token == ")":
            return []
        self.take()
        if "'" in token:
            return constant_bits(token)
        if token[0].isdigit():
            return constant_bits(f"32'd{token}")
        name = token
        if self.peek() == "[":
            msb, lsb = self.range()
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return netlist.bits_of(name)


def constant_bits(token):
    size, value = token.split("'")
    value = value.lstrip("sS")
    base = value[0].lower()
    digits = value[1:].replace("_", "").lower()
    width = int(size) if size else 32
    if base == "b":
        bits = list(digits)
    elif base == "h":
        bits = []
        for digit in digits:
            bits += list(digit * 4) if digit in "xz?" else list(f"{int(digit, 16):04b}")
    elif base == "o":
        bits = []
        for digit in digits:
            bits += list(digit * 3) if digit in "xz?" else list(f"{int(digit, 8):03b}")
    else:
        bits = list(f"{int(digits):b}") if digits not in ("x", "z") else [digits]
    pad = bits[0] if bits and bits[0] in "xz?" else "0"
    bits = ([pad] * max(0, width - len(bits)) + bits)[-width:]
    return [CONSTANT_BITS[bit] for bit in bits]


def read(path):
    """Read a flat netlist; the last module defined is taken as the top."""
    with open(path) as handle:
        parser = Parser(handle.read())

    modules = []
    while parser.peek() is not None:
        token = parser.take()
        if token != "module":
            raise NetlistError(f"expected module, found {token!r}")
        modules.append(read_module(parser))
    if not modules:
        raise NetlistError("no module in the netlist")
    names = {module.module for module in modules}
    top = modules[-1]
    nested = [instance.master for instance in top.instances if instance.master in names]
    if len(modules) > 1 and nested:
        raise NetlistError(f"netlist is hierarchical ({len(modules)} modules); a flat netlist is needed")
    return top


def read_module(parser):
    netlist = Netlist()
    netlist.module = parser.take()
    if parser.peek() == "(":
        parser.take("(")
        while parser.peek() != ")":
            token = parser.take()
            if token in DECLARATIONS:
                continue
            if token == "[":
                parser.position -= 1
                parser.range()
                continue
            if token != ",":
                netlist.ports.append(token)
        parser.take(")")
    parser.take(";")

    while True:
        token = parser.take()
        if token == "endmodule":
            return netlist
        if token in DECLARATIONS:
            declared_range = parser.range() if parser.peek() == "[" else None
            while True:
                name = parser.take()
                if declared_range:
                    netlist.ranges[name] = declared_range
                if token in ("input", "output", "inout"):
                    netlist.directions[name] = token
                if parser.peek() == ",":
                    parser.take(",")
                    continue
                parser.take(";")
                break
            continue
        if token == "assign":
            target = parser.expression(netlist)
            parser.take("=")
            source = parser.expression(netlist)
            parser.take(";")
            if len(target) != len(source):
                source = (["1'b0"] * len(target) + source)[-len(target):]
            netlist.assigns.append((target, source))
            continue

        # Read an instance of a cell or macro
        master = token
        if parser.peek() == "#":
            parser.take("#")
            depth = 0
            while True:
                part = parser.take()
                depth += part == "("
                depth -= part == ")"
                if depth == 0:
                    break
        name = parser.take()
        parser.take("(")
        pins = {}
        while parser.peek() != ")":
            if parser.peek() == ",":
                parser.take(",")
                continue
            if parser.peek() != ".":
                raise NetlistError(f"instance {name}: connections by order are not supported")
            parser.take(".")
            pin = parser.take()
            parser.take("(")
            pins[pin] = parser.expression(netlist)
            parser.take(")")
        parser.take(")")
        parser.take(";")
        netlist.instances.append(Instance(master, name, pins))
