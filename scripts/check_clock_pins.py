#!/usr/bin/env python3
# ============================================================================
# check_clock_pins.py
# Clock pins of a final netlist, connected and driven
# ============================================================================
"""Find clock pins that are open or tied off in a final gate-level netlist.

    python3 scripts/check_clock_pins.py --liberty LIB [--liberty LIB ...] NETLIST [NETLIST ...]

Each netlist is one flat level as OpenROAD writes it. The Liberty files name
the clock pins (clock : true) of every master, the clock gates
(clock_gating_integrated_cell) with their output pin (clock_gate_out_pin),
and the pin directions and functions. A level fails with one line per fault
when the clock pin of a clock gate, register, memory or other macro is
unconnected, sits on a net without a driver, or is tied to a constant, and
when a clock gate's output drives nothing. A clock net is followed back
through buffers and inverters to find its source. Exit status 0 only if
every netlist passes. A file that can't be read, a statement that isn't
understood, a master missing from the Liberty files, or a level without
any clock pin exits 1 as well.
"""

import argparse
import collections
import gzip
import pathlib
import re
import sys


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(
    r'\b(cell|pin|bus|memory|ff|latch|ff_bank|latch_bank|statetable)\s*\(([^)]*)\)\s*\{'
    r'|(\{)|(\})'
    r'|\b(direction|clock|function|clock_gate_out_pin|clock_gating_integrated_cell)'
    r'\s*:\s*("[^"]*"|[^;\n]*)\s*;')
LIBERTY_COMMENT = re.compile(r"/\*.*?\*/", re.DOTALL)


class Master:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.clock_gate = False
        self.memory = False
        self.sequential = False

    def clock_pins(self):
        return [name for name, pin in self.pins.items() if pin.get("clock") == "true"]

    def gate_outputs(self):
        return [name for name, pin in self.pins.items() if pin.get("clock_gate_out_pin") == "true"]

    def kind(self):
        if self.clock_gate:
            return "clock gate"
        if self.memory:
            return "memory"
        if self.sequential:
            return "register"
        return "macro"

    def constant(self, pin):
        """'0' or '1' when the output pin is a tie-off."""
        function = self.pins[pin].get("function", "").replace(" ", "")
        return function if function in ("0", "1") else None

    def follows(self, pin):
        """The input that a buffer or inverter output follows, else None."""
        inputs = [name for name, value in self.pins.items() if value.get("direction") == "input"]
        if len(inputs) != 1 or self.pins[inputs[0]].get("clock") == "true":
            return None
        function = self.pins[pin].get("function", "").replace(" ", "").strip("()")
        if function in (inputs[0], "!" + inputs[0], inputs[0] + "'"):
            return inputs[0]
        return None


def read_liberty(path, masters):
    try:
        if path.endswith(".gz"):
            with gzip.open(path, "rt") as stream:
                text = stream.read()
        else:
            text = pathlib.Path(path).read_text()
    except (OSError, EOFError) as error:
        raise Unreadable(f"cannot read {path}: {getattr(error, 'strerror', None) or error}")
    text = LIBERTY_COMMENT.sub(" ", text)

    stack = []
    cells = 0
    for match in LIBERTY_TOKEN.finditer(text):
        group, argument, opening, closing, attribute, value = match.groups()
        if group:
            name = argument.strip().strip('"')
            if group == "cell":
                master = Master(name)
                masters[name] = master
                cells += 1
                stack.append(("cell", master))
            elif group in ("pin", "bus") and stack and stack[-1][0] in ("cell", "bus"):
                master = stack[-1][1] if stack[-1][0] == "cell" else stack[-1][2]
                stack.append((group, master.pins.setdefault(name, {}), master))
            else:
                if stack and stack[-1][0] == "cell":
                    cell = stack[-1][1]
                    cell.memory |= group == "memory"
                    cell.sequential |= group in ("ff", "latch", "ff_bank", "latch_bank", "statetable")
                stack.append(("group", None))
        elif opening:
            stack.append(("group", None))
        elif closing:
            if not stack:
                raise Unreadable(f"{path}: unbalanced '}}'")
            stack.pop()
        elif stack:
            value = value.strip().strip('"').strip()
            if stack[-1][0] in ("pin", "bus"):
                stack[-1][1][attribute] = value
            elif stack[-1][0] == "cell" and attribute == "clock_gating_integrated_cell":
                stack[-1][1].clock_gate = True
    if stack:
        raise Unreadable(f"{path}: ends inside a group")
    if not cells:
        raise Unreadable(f"{path}: no cell")


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

VERILOG_TOKEN = re.compile(
    r"(?P<space>\s+)|(?P<escaped>\\\S+)|(?P<word>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+)|(?P<number>\d+)"
    r"|(?P<mark>[(){}\[\],;.:=#])")
SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")
VERILOG_COMMENT = re.compile(r"/\*.*?\*/|//[^\n]*|\(\*.*?\*\)", re.DOTALL)


def tokens_of(text, path):
    """[(kind, value, line)] of the netlist text, comments removed."""
    text = VERILOG_COMMENT.sub(lambda match: "\n" * match.group(0).count("\n"), text)
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = VERILOG_TOKEN.match(text, position)
        if not match:
            raise Unreadable(f"{path}:{line}: character not understood: {text[position:position + 20]!r}")
        kind = match.lastgroup
        value = match.group(kind)
        if kind == "space":
            line += value.count("\n")
        else:
            # An escaped name without special characters is the plain name
            if kind == "escaped":
                value = value[1:] if SIMPLE_NAME.fullmatch(value[1:]) else value
                kind = "word"
            tokens.append((kind, value, line))
        position = match.end()
    return tokens


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.path = path
        self.index = 0

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else ("end", "", self.last_line())

    def last_line(self):
        return self.tokens[-1][2] if self.tokens else 0

    def fail(self, message):
        raise Unreadable(f"{self.path}:{self.peek()[2]}: {message}")

    def take(self, kind=None, value=None):
        token = self.peek()
        if token[0] == "end" or (kind and token[0] != kind) or (value and token[1] != value):
            self.fail(f"expected {value or kind}, found {token[1] or 'end of file'!r}")
        self.index += 1
        return token[1]

    def accept(self, value):
        if self.peek()[1] == value and self.peek()[0] == "mark":
            self.index += 1
            return True
        return False


class Level:
    """One flat module: ports, nets and instances."""

    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.aliases = {}
        self.constants = {}

    def root(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        return net


def constant_bits(literal, parser):
    size, _, rest = literal.partition("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "").lower()
    if base == "b":
        bits = digits
    elif base == "h" and "x" not in digits and "z" not in digits:
        bits = "".join(f"{int(digit, 16):04b}" for digit in digits)
    elif base == "o" and "x" not in digits and "z" not in digits:
        bits = "".join(f"{int(digit, 8):03b}" for digit in digits)
    elif base == "d" and digits.isdigit():
        bits = f"{int(digits):b}"
    else:
        parser.fail(f"constant not understood: {literal}")
    width = int(size) if size else len(bits)
    bits = bits.rjust(width, "0")[-width:]
    return ["'" + bit for bit in bits]


def expression(parser, level):
    """Bits (net names or constants 'b) of a connection or assign operand."""
    kind, value, _ = parser.peek()
    if kind == "mark" and value == "{":
        parser.take()
        bits = []
        while True:
            bits += expression(parser, level)
            if not parser.accept(","):
                break
        parser.take("mark", "}")
        return bits
    if kind == "constant":
        parser.take()
        return constant_bits(value, parser)
    name = parser.take("word")
    if parser.accept("["):
        high = int(parser.take("number"))
        low = int(parser.take("number")) if parser.accept(":") else high
        parser.take("mark", "]")
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    if name in level.ranges:
        high, low = level.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    return [name]


def declaration(parser, level, keyword):
    width = None
    if parser.accept("["):
        high = int(parser.take("number"))
        parser.take("mark", ":")
        low = int(parser.take("number"))
        parser.take("mark", "]")
        width = (high, low)
    while True:
        name = parser.take("word")
        if width:
            level.ranges[name] = width
        if keyword in ("input", "output", "inout"):
            level.ports[name] = keyword
        if not parser.accept(","):
            break
    parser.take("mark", ";")


def instance(parser, level, master):
    if parser.accept("#"):
        parser.fail(f"parameters of {master} are not read")
    name = parser.take("word")
    parser.take("mark", "(")
    pins = {}
    if not parser.accept(")"):
        while True:
            if not parser.accept("."):
                parser.fail(f"{name}: connections by position are not read")
            pin = parser.take("word")
            parser.take("mark", "(")
            bits = [] if parser.peek()[1] == ")" else expression(parser, level)
            parser.take("mark", ")")
            if pin in pins:
                parser.fail(f"{name}: pin {pin} connected twice")
            pins[pin] = bits
            if not parser.accept(","):
                break
        parser.take("mark", ")")
    parser.take("mark", ";")
    level.instances.append((name, master, pins))


def assignment(parser, level):
    while True:
        left = expression(parser, level)
        parser.take("mark", "=")
        right = expression(parser, level)
        if len(left) != len(right):
            parser.fail("assign of unequal widths")
        for target, source in zip(left, right):
            if source.startswith("'"):
                level.constants[target] = source
            elif level.root(target) != level.root(source):
                level.aliases[level.root(target)] = level.root(source)
        if not parser.accept(","):
            break
    parser.take("mark", ";")


def read_netlist(path):
    try:
        text = pathlib.Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"cannot read {path}: {getattr(error, 'strerror', None) or error}")
    parser = Parser(tokens_of(text, path), path)
    if not parser.tokens:
        raise Unreadable(f"{path}: empty netlist")

    parser.take("word", "module")
    level = Level(parser.take("word"))
    if parser.accept("("):
        if not parser.accept(")"):
            while True:
                parser.take("word")
                if not parser.accept(","):
                    break
            parser.take("mark", ")")
    parser.take("mark", ";")

    while True:
        kind, value, _ = parser.peek()
        if kind != "word":
            parser.fail(f"statement not understood: {value or 'end of file'!r}")
        parser.take()
        if value == "endmodule":
            break
        if value in ("input", "output", "inout", "wire"):
            declaration(parser, level, value)
        elif value == "assign":
            assignment(parser, level)
        elif value in ("module", "reg", "always", "initial", "supply0", "supply1", "tri"):
            parser.fail(f"'{value}' is not read in a flat structural netlist")
        else:
            instance(parser, level, value)
    if parser.peek()[0] != "end":
        parser.fail(f"text after endmodule of {level.name}; only one flat module is read")
    if not level.instances:
        raise Unreadable(f"{path}: {level.name} holds no cell")
    return level


# ----------------------------------------------------------------------------
# Clock pins
# ----------------------------------------------------------------------------

class Connectivity:
    def __init__(self, level, masters, path):
        self.level = level
        self.masters = masters
        self.drivers = collections.defaultdict(list)
        self.sinks = collections.defaultdict(list)

        missing = sorted({master for _, master, _ in level.instances if master not in masters})
        if missing:
            shown = ", ".join(missing[:5]) + (" ..." if len(missing) > 5 else "")
            raise Unreadable(f"{path}: masters not in the Liberty files: {shown}")

        for name, direction in level.ports.items():
            bits = expression_of_port(level, name)
            for bit in bits:
                if direction in ("input", "inout"):
                    self.drivers[level.root(bit)].append(("port", name, None))
                if direction in ("output", "inout"):
                    self.sinks[level.root(bit)].append(("port", name, None))
        for net, literal in level.constants.items():
            self.drivers[level.root(net)].append(("constant", literal, None))

        for name, master_name, pins in level.instances:
            master = masters[master_name]
            for pin, bits in pins.items():
                if pin not in master.pins:
                    raise Unreadable(f"{path}: {name} ({master_name}) has no pin {pin}")
                direction = master.pins[pin].get("direction")
                for bit in bits:
                    if bit.startswith("'"):
                        continue
                    net = level.root(bit)
                    if direction in ("output", "inout"):
                        self.drivers[net].append(("cell", name, (master, pins, pin)))
                    if direction in ("input", "inout"):
                        self.sinks[net].append(("cell", name, (master, pins, pin)))

    def source(self, bits):
        """None when the pin is driven by a signal, else why it is not."""
        through = []
        for _ in range(100):
            if not bits:
                return "is unconnected" + via(through)
            if len(bits) != 1:
                return f"is connected to {len(bits)} bits"
            if bits[0].startswith("'"):
                return f"is tied to {bits[0][1:]}" + via(through)
            net = self.level.root(bits[0])
            drivers = self.drivers.get(net, [])
            if not drivers:
                return f"net {shown(net)} has no driver" + via(through)
            if len(drivers) > 1:
                return f"net {shown(net)} has {len(drivers)} drivers"
            kind, name, detail = drivers[0]
            if kind == "constant":
                return f"is tied to {name[1:]}" + via(through)
            if kind == "port":
                return None
            master, pins, pin = detail
            value = master.constant(pin)
            if value is not None:
                return f"is tied to {value} by {master.name} {shown(name)}" + via(through)
            follows = master.follows(pin)
            if follows is None:
                return None
            through.append(shown(name))
            bits = pins.get(follows, [])
        return "is driven through a loop of buffers"


def expression_of_port(level, name):
    if name in level.ranges:
        high, low = level.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    return [name]


def shown(name):
    return name[1:] if name.startswith("\\") else name


def via(through):
    if not through:
        return ""
    return f" (through {', '.join(through)})" if len(through) <= 3 else \
        f" (through {len(through)} buffers from {through[-1]})"


PLURALS = {"clock gate": "clock gates", "register": "registers", "memory": "memories",
           "macro": "macros", "fault": "faults"}


def counting(number, noun):
    return f"{number} {noun if number == 1 else PLURALS[noun]}"


def judge(path, masters):
    level = read_netlist(path)
    connectivity = Connectivity(level, masters, path)

    faults = []
    checked = collections.Counter()
    for name, master_name, pins in level.instances:
        master = masters[master_name]
        clock_pins = master.clock_pins()
        if not clock_pins:
            continue
        kind = master.kind()
        checked[kind] += 1
        for pin in clock_pins:
            reason = connectivity.source(pins.get(pin, []))
            if reason:
                faults.append(f"{kind} {shown(name)} ({master_name}) {pin} {reason}")
        if master.clock_gate:
            for pin in master.gate_outputs():
                bits = pins.get(pin, [])
                if not bits or bits[0].startswith("'"):
                    faults.append(f"{kind} {shown(name)} ({master_name}) {pin} is unconnected")
                elif not connectivity.sinks.get(level.root(bits[0])):
                    faults.append(f"{kind} {shown(name)} ({master_name}) {pin} drives nothing "
                                  f"(net {shown(level.root(bits[0]))})")

    if not checked:
        raise Unreadable(f"{path}: {level.name} holds no cell with a clock pin")
    for fault in faults:
        print(f"clock pins  {level.name}  FAULT  {fault}")
    verdict = "FAIL" if faults else "PASS"
    counted = ", ".join(counting(checked[kind], kind) for kind in PLURALS if checked[kind])
    print(f"clock pins  {level.name:<10} {verdict}  {counting(len(faults), 'fault')}  ({counted}; {path})")
    return not faults


def main():
    parser = argparse.ArgumentParser(description="Clock pins of final netlists, connected and driven")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty file, .lib or .lib.gz")
    parser.add_argument("netlists", nargs="+", help="final netlist of a level")
    args = parser.parse_args()

    masters = {}
    try:
        for path in args.liberty:
            read_liberty(path, masters)
    except Unreadable as error:
        print(f"clock pins  cannot judge: {error}")
        return 1

    passed = True
    for path in args.netlists:
        try:
            passed = judge(path, masters) and passed
        except Unreadable as error:
            print(f"clock pins  cannot judge: {error}")
            passed = False
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
