#!/usr/bin/env python3
# ===========================================================================
# sram_xcapture.py : registers that capture SRAM read data in capture
# ===========================================================================

import argparse
import gzip
import re
import sys
from collections import Counter, defaultdict, deque
from dataclasses import dataclass, field
from pathlib import Path


class InputError(Exception):
    pass


def open_text(path):
    if str(path).endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_text(path):
    if not Path(path).is_file():
        raise InputError(f"{path} does not exist")
    with open_text(path) as text:
        return text.read()


def line_of(text, position):
    return text.count("\n", 0, position) + 1


# ===========================================================================
# Liberty
# ===========================================================================

@dataclass
class Cell:
    name: str
    directions: dict = field(default_factory=dict)
    widths: dict = field(default_factory=dict)
    bus_types: dict = field(default_factory=dict)
    flags: dict = field(default_factory=lambda: defaultdict(set))
    functions: dict = field(default_factory=lambda: defaultdict(str))
    kind: str = ""
    read_pins: set = field(default_factory=set)
    roles: dict = field(default_factory=dict)
    output_functions: dict = field(default_factory=dict)
    models: dict = field(default_factory=dict)
    state: object = None

    @property
    def sequential(self):
        return bool(self.kind)


LIB_STATEMENT = re.compile(r"""\s*(?:
      (?P<group>\w+)\s*\((?P<args>[^)]*)\)\s*\{
    | (?P<name>\w+)\s*:\s*(?P<value>"[^"]*"|[^;{}"\n]+)\s*;?
    | (?P<complex>\w+)\s*\((?:[^()"]|"[^"]*")*\)\s*;?
    | (?P<close>\})
    | (?P<end>\Z)
    )""", re.X)
BRACE = re.compile(r'"[^"]*"|[{}]')
LIB_COMMENT = re.compile(r"/\*.*?\*/", re.S)
LIB_CONTINUATION = re.compile(r"\\[ \t]*\r?\n")
IDENTIFIER = re.compile(r"[A-Za-z_]\w*")

# Only these groups are read. The others (timing, power, tables) are stepped
# over by counting braces, which keeps the slow corner's 140 MB to seconds.
KEPT_GROUPS = {"library", "type", "cell", "pin", "bus", "bundle", "ff", "latch", "statetable",
               "memory", "memory_read", "test_cell"}
PIN_FLAGS = {"clock", "clock_gate_enable_pin", "clock_gate_clock_pin", "clock_gate_test_pin",
             "clock_gate_out_pin"}
STATE_ATTRIBUTES = {"clocked_on", "clocked_on_also", "next_state", "clear", "preset", "enable",
                    "enable_also", "data_in"}


def skip_group(text, position, path):
    depth = 1
    for match in BRACE.finditer(text, position):
        if match.group() == "{":
            depth += 1
        elif match.group() == "}":
            depth -= 1
            if depth == 0:
                return match.end()
    raise InputError(f"{path}: group opened at line {line_of(text, position)} is never closed")


def read_liberty(path, cells):
    text = read_text(path)
    text = LIB_COMMENT.sub(lambda match: "\n" * match.group().count("\n"), text)
    text = LIB_CONTINUATION.sub(" \n", text)
    types = {}
    stack = []
    position = 0
    found = []
    while True:
        match = LIB_STATEMENT.match(text, position)
        if not match or match.end() == position and match.group("end") is None:
            raise InputError(f"{path}, line {line_of(text, position)}: cannot parse "
                             f"{text[position:position + 60].strip()!r}")
        position = match.end()
        if match.group("end") is not None:
            break

        # Group opened
        if match.group("group"):
            kind = match.group("group")
            names = [name.strip().strip('"') for name in match.group("args").split(",")]
            inside = [entry[0] for entry in stack]
            if kind not in KEPT_GROUPS or (kind in ("pin", "bus", "bundle") and
                                           any(item in ("bus", "bundle", "test_cell") for item in inside)):
                position = skip_group(text, position, path)
                continue
            if kind == "cell":
                cell = Cell(names[0])
                cells[cell.name] = cell
                found.append(cell)
            stack.append((kind, names))
            if kind in ("ff", "latch", "statetable"):
                cells[current_cell(stack)].kind = kind
            elif kind == "memory":
                cells[current_cell(stack)].kind = "memory"
            elif kind == "memory_read":
                pin_names = stack[-2][1]
                cells[current_cell(stack)].read_pins.update(pin_names)
            elif kind in ("pin", "bus", "bundle"):
                cell = cells[current_cell(stack)]
                for name in names:
                    cell.widths[name] = 1
            continue

        # Group closed
        if match.group("close"):
            if not stack:
                raise InputError(f"{path}, line {line_of(text, match.start())}: unmatched '}}'")
            stack.pop()
            continue

        if not match.group("name") or not stack:
            continue

        # Simple attribute
        name = match.group("name")
        value = match.group("value").strip().strip('"')
        kind, names = stack[-1]
        if kind == "type" and name in ("bit_from", "bit_to", "bit_width"):
            types.setdefault(names[0], {})[name] = int(value)
        elif kind == "cell" and name == "clock_gating_integrated_cell":
            cells[names[0]].kind = "clock gate"
        elif kind in ("pin", "bus", "bundle"):
            cell = cells[current_cell(stack)]
            for pin in names:
                if name == "direction":
                    cell.directions[pin] = value
                elif name == "bus_type":
                    cell.bus_types[pin] = value
                elif name in PIN_FLAGS and value == "true":
                    cell.flags[pin].add(name)
                elif name == "signal_type":
                    cell.flags[pin].add(value)
                elif name == "function":
                    cell.output_functions[pin] = value
        elif kind in ("ff", "latch") and name in STATE_ATTRIBUTES:
            cells[current_cell(stack)].functions[name] += " " + value

    if stack:
        raise InputError(f"{path}: ends inside the group {stack[-1][0]} ({stack[-1][1][0]})")
    if not found:
        raise InputError(f"{path} defines no cell")

    # Bus widths come from the library's type groups
    for cell in found:
        for pin, type_name in cell.bus_types.items():
            if type_name not in types:
                raise InputError(f"{path}: bus {cell.name}/{pin} has the undefined type {type_name}")
            bits = types[type_name]
            cell.widths[pin] = bits.get("bit_width", abs(bits.get("bit_from", 0) - bits.get("bit_to", 0)) + 1)
    return len(found)


def current_cell(stack):
    for kind, names in reversed(stack):
        if kind == "cell":
            return names[0]
    raise InputError("a pin or state group lies outside a cell")


def pin_role(cell, pin):
    """What an input pin of a sequential cell does, as the report names it."""
    flags = cell.flags.get(pin, set())

    def used(attributes):
        return any(pin in IDENTIFIER.findall(cell.functions.get(attribute, "")) for attribute in attributes)

    if cell.kind == "memory":
        return "macro input"
    if flags & {"clock", "clock_gate_clock_pin"} or used(("clocked_on", "clocked_on_also", "enable",
                                                           "enable_also")):
        return "clock"
    if "clock_gate_enable_pin" in flags:
        return "clock gate enable"

    # The kit's scan flops carry no test_cell group, so SE and SI are known by name
    scan = "SE" in cell.directions and "SI" in cell.directions
    if flags & {"clock_gate_test_pin", "test_scan_enable"} or (scan and pin == "SE"):
        return "scan enable"
    if "test_scan_in" in flags or (scan and pin == "SI"):
        return "scan in"
    if used(("clear", "preset")):
        return "reset"
    if used(("next_state", "data_in")) or cell.kind == "statetable":
        return "data"
    return "other"


# ===========================================================================
# Cell functions
# ===========================================================================

FUNCTION_TOKEN = re.compile(r"\s*(?:(?P<name>[A-Za-z_][\w.\[\]]*)|(?P<constant>[01])|(?P<symbol>[!'()*&+|^]))")


class Function:
    """Truth table of a Liberty function, one bit a row, over the pins it names."""

    def __init__(self, text, where):
        self.text = text
        self.where = where
        self.tokens = []
        position = 0
        text = text.strip()
        while position < len(text):
            match = FUNCTION_TOKEN.match(text, position)
            if not match or match.end() == position:
                raise InputError(f"{where}: cannot read the function {self.text!r} at {text[position:]!r}")
            self.tokens.append(match.group(match.lastgroup))
            position = match.end()
        self.pins = sorted({token for token in self.tokens if IDENTIFIER.fullmatch(token)})
        if len(self.pins) > 16:
            raise InputError(f"{where}: the function {self.text!r} names {len(self.pins)} pins, more than 16")
        rows = 1 << len(self.pins)
        self.all = (1 << rows) - 1
        self.masks = {}
        for bit, pin in enumerate(self.pins):
            self.masks[pin] = sum(1 << row for row in range(rows) if row >> bit & 1)
        self.position = 0
        self.table = self.either()
        if self.position != len(self.tokens):
            raise InputError(f"{where}: cannot read the function {self.text!r} at {self.tokens[self.position]!r}")

    # Precedence, lowest first: + |, then * & and a space, then ^, then ! and '
    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else ""

    def either(self):
        value = self.both()
        while self.peek() in ("+", "|"):
            self.position += 1
            value |= self.both()
        return value

    def both(self):
        value = self.exclusive()
        while True:
            if self.peek() in ("*", "&"):
                self.position += 1
            elif not (self.peek() in ("!", "(", "0", "1") or IDENTIFIER.fullmatch(self.peek())):
                return value
            value &= self.exclusive()

    def exclusive(self):
        value = self.unary()
        while self.peek() == "^":
            self.position += 1
            value ^= self.unary()
        return value

    def unary(self):
        token = self.peek()
        if not token:
            raise InputError(f"{self.where}: the function {self.text!r} ends early")
        self.position += 1
        if token == "!":
            value = self.all & ~self.unary()
        elif token == "(":
            value = self.either()
            if self.peek() != ")":
                raise InputError(f"{self.where}: the function {self.text!r} lacks a ')'")
            self.position += 1
        elif token in ("0", "1"):
            value = self.all if token == "1" else 0
        elif IDENTIFIER.fullmatch(token):
            value = self.masks[token]
        else:
            raise InputError(f"{self.where}: unexpected {token!r} in the function {self.text!r}")
        while self.peek() == "'":
            self.position += 1
            value = self.all & ~value
        return value

    def rows(self, known):
        selected = self.all
        for pin, value in known.items():
            if pin in self.masks:
                selected &= self.masks[pin] if value else self.all & ~self.masks[pin]
        return selected

    def value(self, known):
        """0 or 1 where the known pins fix the function, else None."""
        selected = self.rows(known)
        if not self.table & selected:
            return 0
        if self.table & selected == selected:
            return 1
        return None

    def carries(self, pin, known):
        """Whether some value of the pins not known makes the function differ with pin at 0 and at 1."""
        if pin not in self.masks:
            return False
        step = 1 << self.pins.index(pin)
        difference = (self.table ^ (self.table >> step)) & self.all & ~self.masks[pin]
        return bool(difference & self.rows({name: value for name, value in known.items() if name != pin}))


def compile_functions(cell):
    """Output functions of a combinational cell, and the next state of a flop or latch."""
    if cell.models or cell.state is not None:
        return
    if not cell.sequential:
        for pin, text in cell.output_functions.items():
            cell.models[pin] = Function(text, f"{cell.name}/{pin}")
        return
    attribute = {"ff": "next_state", "latch": "data_in"}.get(cell.kind)
    text = cell.functions.get(attribute, "").strip() if attribute else ""
    cell.state = Function(text, f"{cell.name} {attribute}") if text else False


# ===========================================================================
# Netlist
# ===========================================================================

VERILOG_TOKEN = re.compile(r"""
      (?P<space>\s+|//[^\n]*|/\*.*?\*/)
    | \\(?P<escaped>\S+)
    | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
    | (?P<word>[A-Za-z_][A-Za-z0-9_$]*)
    | (?P<symbol>[()\[\]{}:;,.=\#])
    | (?P<other>.)
    """, re.X | re.S)
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}


@dataclass
class Instance:
    name: str
    cell: str
    line: int
    pins: dict


@dataclass
class Netlist:
    module: str = ""
    ranges: dict = field(default_factory=dict)
    inputs: list = field(default_factory=list)
    outputs: list = field(default_factory=list)
    instances: list = field(default_factory=list)
    aliases: list = field(default_factory=list)


class Tokens:
    def __init__(self, path):
        self.path = path
        self.items = []
        text = read_text(path)
        line = 1
        for match in VERILOG_TOKEN.finditer(text):
            kind = match.lastgroup
            if kind == "space":
                line += match.group().count("\n")
                continue
            if kind == "other":
                raise InputError(f"{path}, line {line}: unexpected character {match.group()!r}")
            value = match.group("escaped") if kind == "escaped" else match.group()
            self.items.append((kind, value, line))
        self.index = 0

    def peek(self, offset=0):
        index = self.index + offset
        return self.items[index] if index < len(self.items) else ("end", "", self.last_line())

    def last_line(self):
        return self.items[-1][2] if self.items else 1

    def take(self, expected=None):
        token = self.peek()
        if token[0] == "end":
            raise InputError(f"{self.path}, line {token[2]}: the file ends inside a statement"
                             + (f" (expected {expected!r})" if expected else ""))
        if expected is not None and token[1] != expected:
            self.fail(f"expected {expected!r}, found {token[1]!r}")
        self.index += 1
        return token

    def name(self):
        token = self.take()
        if token[0] not in ("word", "escaped"):
            self.fail(f"expected a name, found {token[1]!r}", token)
        return token[1]

    def number(self):
        token = self.take()
        if token[0] != "number" or not token[1].isdigit():
            self.fail(f"expected an index, found {token[1]!r}", token)
        return int(token[1])

    def fail(self, message, token=None):
        token = token or self.peek()
        raise InputError(f"{self.path}, line {token[2]}: cannot parse the netlist: {message}")


def bit_range(name, high, low):
    step = -1 if high >= low else 1
    return [(name, index) for index in range(high, low + step, step)]


def whole_net(name, netlist):
    if name in netlist.ranges:
        return bit_range(name, *netlist.ranges[name])
    return [(name, None)]


def literal_bits(text):
    """Bits of a number, most significant first, as the nets '0, '1 and 'x."""
    if "'" not in text:
        return [("'" + str(int(text) & 1), None)]
    size, value = text.split("'", 1)
    value = value.lstrip("sS")
    base = value[0].lower()
    digits = value[1:].replace("_", "").lower()
    width = int(size) if size else 1
    if base == "d":
        if any(digit in "xz?" for digit in digits):
            bits = ["x"] * width
        else:
            bits = list(format(int(digits), "b"))
    else:
        step = {"b": 1, "o": 3, "h": 4}[base]
        bits = []
        for digit in digits:
            if digit in "xz?":
                bits += ["x"] * step
            else:
                bits += list(format(int(digit, 16), f"0{step}b"))
    fill = "x" if bits[0] == "x" else "0"
    bits = ([fill] * max(0, width - len(bits)) + bits)[-width:]
    return [("'" + bit, None) for bit in bits]


def expression(tokens, netlist):
    """Bits of a connection, most significant first."""
    kind, value, _ = tokens.peek()
    if value == "{":
        tokens.take()
        if tokens.peek()[0] == "number" and tokens.peek(1)[1] == "{":
            count = tokens.number()
            inner = expression(tokens, netlist)
            tokens.take("}")
            return inner * count
        bits = expression(tokens, netlist)
        while tokens.peek()[1] == ",":
            tokens.take()
            bits += expression(tokens, netlist)
        tokens.take("}")
        return bits
    if kind == "number":
        tokens.take()
        return literal_bits(value)
    name = tokens.name()
    if tokens.peek()[1] == "[":
        tokens.take()
        high = tokens.number()
        low = high
        if tokens.peek()[1] == ":":
            tokens.take()
            low = tokens.number()
        tokens.take("]")
        return bit_range(name, high, low)
    return whole_net(name, netlist)


def declaration(tokens, netlist, direction):
    bounds = None
    if tokens.peek()[1] == "[":
        tokens.take()
        high = tokens.number()
        tokens.take(":")
        low = tokens.number()
        tokens.take("]")
        bounds = (high, low)
    while True:
        name = tokens.name()
        if bounds:
            netlist.ranges[name] = bounds
        if direction == "output":
            netlist.outputs.append(name)
        elif direction == "input":
            netlist.inputs.append(name)
        if tokens.peek()[1] != ",":
            break
        tokens.take()
    tokens.take(";")


def instance(tokens, netlist, cell, line):
    if tokens.peek()[1] == "#":
        tokens.fail("parameters on a cell instance are not expected in a routed netlist")
    name = tokens.name()
    tokens.take("(")
    pins = {}
    while tokens.peek()[1] != ")":
        if tokens.peek()[0] == "end":
            tokens.fail(f"the file ends inside a statement, in instance {name}, so it is cut short")
        if tokens.peek()[1] != ".":
            tokens.fail(f"instance {name} connects a pin by position, so its pins cannot be named")
        tokens.take(".")
        pin = tokens.name()
        tokens.take("(")
        pins[pin] = [] if tokens.peek()[1] == ")" else expression(tokens, netlist)
        tokens.take(")")
        if tokens.peek()[1] == ",":
            tokens.take()
    tokens.take(")")
    tokens.take(";")
    netlist.instances.append(Instance(name, cell, line, pins))


def read_netlist(path):
    tokens = Tokens(path)
    netlist = Netlist()
    if not tokens.items:
        raise InputError(f"{path} is empty")

    # Module header
    tokens.take("module")
    netlist.module = tokens.name()
    if tokens.peek()[1] == "(":
        tokens.take()
        while tokens.peek()[1] != ")":
            if tokens.peek()[1] in DECLARATIONS:
                tokens.fail("ANSI port declarations are not read")
            tokens.name()
            if tokens.peek()[1] == ",":
                tokens.take()
        tokens.take(")")
    tokens.take(";")

    # Module body
    while True:
        kind, word, line = tokens.peek()
        if kind == "end":
            raise InputError(f"{path}, line {line}: the file ends before 'endmodule', so it is cut short")
        if word == "endmodule" and kind == "word":
            tokens.take()
            break
        if word == "module" and kind == "word":
            tokens.fail("a second module begins before 'endmodule'")
        if kind == "word" and word in DECLARATIONS:
            tokens.take()
            declaration(tokens, netlist, word)
        elif kind == "word" and word == "assign":
            tokens.take()
            while True:
                target = expression(tokens, netlist)
                tokens.take("=")
                source = expression(tokens, netlist)
                if len(target) != len(source):
                    tokens.fail(f"assign of {len(source)} bits to {len(target)} bits")
                netlist.aliases.extend(zip(target, source))
                if tokens.peek()[1] != ",":
                    break
                tokens.take()
            tokens.take(";")
        elif kind in ("word", "escaped"):
            tokens.take()
            instance(tokens, netlist, word, line)
        else:
            tokens.fail(f"unexpected {word!r} at the start of a statement")

    if tokens.peek()[0] != "end":
        extra = tokens.peek()
        if extra[1] == "module":
            tokens.fail("the netlist holds more than one module, and a flat netlist is expected", extra)
        tokens.fail(f"text after 'endmodule': {extra[1]!r}", extra)
    return netlist


# ===========================================================================
# Connectivity
# ===========================================================================

class Graph:
    def __init__(self, netlist, cells, path):
        self.netlist = netlist
        self.cells = cells
        self.parent = {}
        for target, source in netlist.aliases:
            self.join(target, source)

        self.loads = defaultdict(list)
        self.outputs = []
        self.inputs = []
        self.output_pins = []
        missing = Counter(item.cell for item in netlist.instances if item.cell not in cells)
        if missing:
            listed = ", ".join(f"{name} ({count})" for name, count in sorted(missing.items())[:10])
            raise InputError(f"{len(missing)} cell types of {path} have no Liberty definition: {listed}")

        for index, item in enumerate(netlist.instances):
            cell = cells[item.cell]
            compile_functions(cell)
            outputs = []
            inputs = []
            output_pins = []
            for pin, bits in item.pins.items():
                direction = cell.directions.get(pin)
                if direction is None:
                    raise InputError(f"{path}, line {item.line}: pin {pin} of {item.name} is not "
                                     f"a pin of {item.cell} in its Liberty")
                width = cell.widths.get(pin, 1)
                if bits and len(bits) != width:
                    raise InputError(f"{path}, line {item.line}: pin {pin} of {item.name} has "
                                     f"{len(bits)} bits connected, and {item.cell} gives it {width}")
                for bit in bits:
                    net = self.find(bit)
                    if direction in ("input", "inout"):
                        self.loads[net].append((index, pin))
                        inputs.append((pin, net))
                    if direction in ("output", "inout"):
                        outputs.append(net)
                        output_pins.append((pin, net))
            self.outputs.append(outputs)
            self.inputs.append(inputs)
            self.output_pins.append(output_pins)

        self.port_nets = {}
        for port in netlist.outputs:
            for bit in whole_net(port, netlist):
                self.port_nets[self.find(bit)] = format_bit(bit)

    def find(self, bit):
        root = bit
        while root in self.parent:
            root = self.parent[root]
        while bit in self.parent and self.parent[bit] != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            # A literal stays the root, so its value reaches every net joined to it
            if first[0].startswith("'"):
                first, second = second, first
            self.parent[first] = second

    def known(self, index, values):
        return {pin: values[net] for pin, net in self.inputs[index] if net in values}

    def propagate(self, held):
        """Nets that the literals, the tie cells and the held ports fix, with their values."""
        values = {self.find(("'0", None)): 0, self.find(("'1", None)): 1}
        values.update(held)
        queue = deque(index for index, item in enumerate(self.netlist.instances)
                      if self.cells[item.cell].models)
        while queue:
            index = queue.popleft()
            models = self.cells[self.netlist.instances[index].cell].models
            known = self.known(index, values)
            for pin, net in self.output_pins[index]:
                if net in values or pin not in models:
                    continue
                value = models[pin].value(known)
                if value is None:
                    continue
                values[net] = value
                queue.extend(load for load, _ in self.loads.get(net, ())
                             if self.cells[self.netlist.instances[load].cell].models)
        return values

    def trace(self, start_nets, values):
        """Sequential pins in the combinational fan-out of start_nets, the output ports reached, and
        the cell pins where a value in values stopped the trace."""
        seen = set(start_nets)
        queue = deque(seen)
        expanded = set()
        stops = []
        ports = set()
        blocked = set()
        while queue:
            net = queue.popleft()
            if net in self.port_nets:
                ports.add(self.port_nets[net])
            for index, pin in self.loads.get(net, ()):
                item = self.netlist.instances[index]
                cell = self.cells[item.cell]
                if cell.sequential:
                    stops.append((index, pin))
                    continue
                if (index, pin) in expanded:
                    continue
                expanded.add((index, pin))
                known = self.known(index, values)
                carried = False
                for output_pin, output in self.output_pins[index]:
                    model = cell.models.get(output_pin)

                    # An output without a function is taken to follow every input
                    if model is not None and not model.carries(pin, known):
                        continue
                    carried = True
                    if output not in seen:
                        seen.add(output)
                        queue.append(output)
                if not carried and any(model.carries(pin, {}) for model in cell.models.values()):
                    blocked.add((index, pin))
        return stops, ports, blocked


def format_bit(bit):
    name, index = bit
    return name if index is None else f"{name}[{index}]"


# ===========================================================================
# Naming
# ===========================================================================

def split_hierarchy(name):
    """Instance name split at the last '.' outside brackets."""
    depth = 0
    for position in range(len(name) - 1, -1, -1):
        character = name[position]
        if character == "]":
            depth += 1
        elif character == "[":
            depth -= 1
        elif character == "." and depth == 0:
            return name[:position], name[position + 1:]
    return "", name


def register_group(name):
    """Hierarchy and register name without its bit index or synthesis suffix."""
    block, own = split_hierarchy(name)
    own = own.split("$", 1)[0]
    own = re.sub(r"(\[\d+\])+$", "", own) or own
    return f"{block}.{own}" if block else own


def short_name(name):
    return name if len(name) <= 56 else "..." + name[-53:]


# ===========================================================================
# Report
# ===========================================================================

def write_report(path, header, sources, results, clock_gates, others, ports, details, closing):
    registers = {}
    for label, _, _ in sources:
        for name in results[label]:
            registers.setdefault(name, set()).add(label)
    labels = [label for label, _, _ in sources]

    lines = list(header)
    lines.append("")
    lines.append("SRAM instances")
    lines.append(f"  {'label':6} {'instance':48} {'cell':18} {'read bits':>9} {'registers':>9}")
    for label, item, bits in sources:
        lines.append(f"  {label:6} {item.name:48} {item.cell:18} {bits:9d} {len(results[label]):9d}")

    # Registers by group
    groups = defaultdict(list)
    for name in registers:
        groups[register_group(name)].append(name)
    lines.append("")
    lines.append("Registers reached through a pin of their next state, by register (flops reached from each SRAM)")
    lines.append(f"  {'register':56} {'flops':>5} " + " ".join(f"{label:>5}" for label in labels))
    for group in sorted(groups):
        members = groups[group]
        counts = [sum(1 for name in members if label in registers[name]) for label in labels]
        lines.append(f"  {short_name(group):56} {len(members):5d} " + " ".join(f"{count:5d}" for count in counts))
    totals = [len(results[label]) for label in labels]
    lines.append(f"  {'total':56} {len(registers):5d} " + " ".join(f"{count:5d}" for count in totals))

    # Registers by block
    blocks = Counter(split_hierarchy(name)[0] or "(top level)" for name in registers)
    lines.append("")
    lines.append("Registers reached through a pin of their next state, by block")
    lines.append(f"  {'block':56} {'flops':>5}")
    for block in sorted(blocks):
        lines.append(f"  {short_name(block):56} {blocks[block]:5d}")
    lines.append(f"  {'total':56} {len(registers):5d}")

    # Registers shared between SRAMs
    lines.append("")
    lines.append("Registers reached, by the set of SRAMs that reach them")
    shares = Counter(tuple(sorted(registers[name])) for name in registers)
    for share, count in sorted(shares.items(), key=lambda entry: (-len(entry[0]), entry[0])):
        lines.append(f"  {count:5d}  {' '.join(share)}")

    # Clock gates
    lines.append("")
    lines.append("Clock-gate enables reached (registers behind the gate capture on a possibly unknown clock)")
    if clock_gates:
        lines.append(f"  {'instance':56} {'gated registers':>15}  SRAMs")
        for name, (gated, share) in sorted(clock_gates.items()):
            lines.append(f"  {short_name(name):56} {gated:15d}  {' '.join(sorted(share))}")
    else:
        lines.append("  none")

    # Other sequential pins
    lines.append("")
    lines.append("Other sequential pins reached (not counted as registers above)")
    if others:
        lines.append(f"  {'role':18} {'pins':>5}  examples")
        for role in sorted(others):
            pins = sorted(others[role])
            examples = ", ".join(f"{instance}/{pin}" for instance, pin in pins[:3])
            lines.append(f"  {role:18} {len(pins):5d}  {examples}")
    else:
        lines.append("  none")

    lines.append("")
    lines.append("Slice outputs reached without a register: " + (", ".join(sorted(ports)) if ports else "none"))
    lines.extend(details)

    # Every register reached
    lines.append("")
    lines.append(f"Registers reached ({len(registers)})")
    lines.extend(f"  {name}" for name in sorted(registers))
    if not registers:
        lines.append("  none")

    lines.append("")
    lines.append(f"Total registers that can capture unknown SRAM read data: {len(registers)}")
    lines.extend(closing)
    Path(path).write_text("\n".join(lines) + "\n")
    return registers, groups


CONSTANT = re.compile(r"(?P<port>[A-Za-z_][\w$]*)(?:\[(?P<bit>\d+)\])?=(?P<value>[01])")


def held_ports(texts, netlist, graph):
    """Nets of the ports named by --constant, with their values, by option."""
    held = []
    for text in texts:
        match = CONSTANT.fullmatch(text.replace(" ", ""))
        if not match:
            raise InputError(f"--constant {text} is not PORT=0 or PORT=1")
        port = match.group("port")
        if port not in netlist.inputs:
            kind = "an output port" if port in netlist.outputs else "not a port"
            raise InputError(f"--constant names {port}, which is {kind} of {netlist.module}, "
                             "and only an input port can be held")
        bits = whole_net(port, netlist)
        if match.group("bit") is not None:
            bits = [bit for bit in bits if bit[1] == int(match.group("bit"))]
            if not bits:
                raise InputError(f"--constant names bit {match.group('bit')} of {port}, "
                                 f"which {netlist.module} does not have")
        held.append((text, {graph.find(bit): int(match.group("value")) for bit in bits}))
    return held


def capture(cell, pin, known):
    """What an unknown value on an input pin of a sequential cell does."""
    role = cell.roles.get(pin, "other")
    if role == "clock gate enable" or not cell.state or pin not in cell.state.pins:
        return "register" if role == "data" else role
    if cell.state.carries(pin, known):
        return "register"
    return "blocked"


def trace_all(graph, cells, sources, starts, values):
    """Registers, clock-gate enables and other sequential pins reached from each SRAM."""
    netlist = graph.netlist
    results = {}
    clock_gate_hits = defaultdict(set)
    others = defaultdict(set)
    ports = set()
    blocked = set()
    for label, _, _ in sources:
        stops, reached_ports, stopped = graph.trace(starts[label], values)
        ports |= reached_ports
        blocked |= stopped
        results[label] = set()
        for index, pin in stops:
            target = netlist.instances[index]
            outcome = capture(cells[target.cell], pin, graph.known(index, values))
            if outcome == "register":
                results[label].add(target.name)
            elif outcome == "blocked":
                blocked.add((index, pin))
            elif outcome == "clock gate enable":
                clock_gate_hits[index].add(label)
            else:
                others[outcome].add((target.name, pin))
    return results, clock_gate_hits, others, ports, blocked


def main():
    parser = argparse.ArgumentParser(
        description="List the registers whose next state lies in the combinational fan-out of SRAM read data.")
    parser.add_argument("--netlist", required=True, help="flat routed Verilog netlist of the block")
    parser.add_argument("--liberty-list", action="append", default=[],
                        help="file naming one Liberty file per line (.lib or .lib.gz)")
    parser.add_argument("--liberty", action="append", default=[], help="Liberty file, repeatable")
    parser.add_argument("--top", default="khe_slice", help="module that the netlist must hold")
    parser.add_argument("--constant", action="append", default=[], metavar="PORT=VALUE",
                        help="input port held at 0 or 1 in capture, repeatable")
    parser.add_argument("--max-registers", type=int, default=None,
                        help="fail when more registers than this are reached")
    parser.add_argument("--report", required=True, help="report to write")
    parser.add_argument("--list", required=True, help="register list to write, one instance a line")
    args = parser.parse_args()

    try:
        # Liberty
        libraries = list(args.liberty)
        for list_path in args.liberty_list:
            for entry in read_text(list_path).splitlines():
                if entry.strip() and not entry.strip().startswith("#"):
                    libraries.append(entry.strip())
        if not libraries:
            raise InputError("no Liberty file given")
        cells = {}
        for library in libraries:
            read_liberty(library, cells)
        for cell in cells.values():
            if cell.sequential:
                cell.roles = {pin: pin_role(cell, pin) for pin, direction in cell.directions.items()
                              if direction in ("input", "inout")}

        # Netlist
        netlist = read_netlist(args.netlist)
        if netlist.module != args.top:
            raise InputError(f"{args.netlist} holds module {netlist.module}, not {args.top}")
        graph = Graph(netlist, cells, args.netlist)
        held = held_ports(args.constant, netlist, graph)

        # SRAMs and their read data
        sources = []
        starts = {}
        for index, item in enumerate(netlist.instances):
            cell = cells[item.cell]
            if cell.kind != "memory":
                continue
            if not cell.read_pins:
                raise InputError(f"the Liberty of {item.cell} marks no output as read data (memory_read)")
            bits = [graph.find(bit) for pin in sorted(cell.read_pins) for bit in item.pins.get(pin, [])]
            if not bits:
                raise InputError(f"SRAM {item.name} has no net on its read data pins "
                                 f"({', '.join(sorted(cell.read_pins))})")
            label = f"S{len(sources)}"
            sources.append((label, item, len(bits)))
            starts[label] = bits
        if not sources:
            raise InputError(f"no SRAM instance (a cell whose Liberty has a memory group) in {args.netlist}")
    except (InputError, OSError, EOFError, UnicodeDecodeError) as error:
        print(f"FAIL sram_xcapture: {error}")
        return 1

    # Constant values, from tie cells and literals alone, from each held port alone, and together
    baseline = graph.propagate({})
    alone = [(text, len(graph.propagate(nets)) - len(baseline)) for text, nets in held]
    values = graph.propagate({net: value for _, nets in held for net, value in nets.items()})
    fixed = len(values) - len(baseline)
    tied = sum(1 for net in baseline if not net[0].startswith("'"))

    # Trace each SRAM on its own, so the report can say which SRAM reaches which register
    results, clock_gate_hits, others, ports, blocked = trace_all(graph, cells, sources, starts, values)
    if held:
        unheld = trace_all(graph, cells, sources, starts, baseline)[0]
        unheld_count = len(set().union(*unheld.values()))

    # Registers behind each clock gate that is reached, traced without constants
    clock_gates = {}
    for index, share in clock_gate_hits.items():
        stops, _, _ = graph.trace(graph.outputs[index], {})
        gated = {stop for stop, pin in stops
                 if cells[netlist.instances[stop].cell].roles.get(pin) == "clock"}
        clock_gates[netlist.instances[index].name] = (len(gated), share)

    header = [f"# Generated by scripts/sram_xcapture.py from {args.netlist}",
              f"# Liberty: {len(libraries)} files, {len(cells)} cells",
              f"Registers of {netlist.module} that can capture unknown SRAM read data in capture",
              f"Netlist: {len(netlist.instances)} instances, {len(netlist.aliases)} assigned bits",
              "An input pin carries the unknown to a cell output, or to a register's next state, when some "
              "value of the cell's inputs that no constant fixes makes the output differ with the pin at 0 "
              "and at 1.",
              f"Nets fixed by tie cells and literals: {tied}"]

    # Held ports
    header.append("")
    header.append("Constants held")
    if held:
        header.append(f"  {'port':24} {'nets fixed':>10}")
        for text, count in alone:
            header.append(f"  {text:24} {count:10d}")
        header.append(f"  {'together':24} {fixed:10d}")
    else:
        header.append("  none")

    # Pins where a constant stopped the trace
    details = ["", f"Pins where a held or tied constant stopped the trace: {len(blocked)}"]
    if blocked:
        by_cell = Counter(netlist.instances[index].cell for index, _ in blocked)
        details.append(f"  {'cell':32} {'pins':>5}")
        for name, count in sorted(by_cell.items()):
            details.append(f"  {name:32} {count:5d}")
        details.append(f"  {'instance/pin':60} constant inputs")
        for index, pin in sorted(blocked, key=lambda entry: (netlist.instances[entry[0]].name, entry[1]))[:40]:
            known = graph.known(index, values)
            fixed_inputs = " ".join(f"{name}={value}" for name, value in sorted(known.items()))
            details.append(f"  {short_name(netlist.instances[index].name + '/' + pin):60} {fixed_inputs}")
        if len(blocked) > 40:
            details.append(f"  ... and {len(blocked) - 40} more")

    closing = [f"Registers reached without the held constants: {unheld_count}"] if held else []
    registers, groups = write_report(args.report, header, sources, results, clock_gates, others, ports,
                                     details, closing)
    Path(args.list).write_text(f"# Generated by scripts/sram_xcapture.py from {args.netlist}\n"
                               + "".join(f"{name}\n" for name in sorted(registers)))
    if not registers and not blocked:
        print(f"FAIL sram_xcapture: no register is reached from the read data of {len(sources)} SRAMs, "
              "and no constant stopped the trace, so the netlist's connections were not read as expected")
        return 1

    constants = " ".join(text for text, _ in held) or "no constant"
    print(f"sram_xcapture: {len(registers)} registers in {len(groups)} groups from {len(sources)} SRAMs "
          f"with {constants} held ({fixed} nets fixed, {len(blocked)} pins blocked), "
          f"{len(clock_gates)} clock-gate enables, "
          f"{sum(len(pins) for pins in others.values())} other sequential pins"
          + (f", {unheld_count} registers without the constants" if held else ""))
    print(f"sram_xcapture: report {args.report}, list {args.list}")
    if args.max_registers is not None and len(registers) > args.max_registers:
        print(f"FAIL sram_xcapture: registers that can capture unknown SRAM read data with {constants} held: "
              f"{len(registers)}, limit {args.max_registers}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
