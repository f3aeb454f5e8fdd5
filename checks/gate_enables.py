#!/usr/bin/env python3
# ==============================================================================
# gate_enables.py - clock gate enables driven by registers only
# ==============================================================================

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path


class CheckError(Exception):
    pass


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r'("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+)')


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_tokens(path):
    """Tokens as (text, is a mark, line). Continued lines count as one."""
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", lambda comment: "\n" * comment.group().count("\n"), text, flags=re.S)
    text = re.sub(r"\\[ \t]*\r?\n", " ", text)
    tokens = []
    for line, content in enumerate(text.splitlines(), 1):
        position = 0
        for match in LIBERTY_TOKEN.finditer(content):
            if content[position:match.start()].strip():
                raise CheckError(f"{path}: unreadable Liberty text '{content[position:match.start()]}'")
            position = match.end()
            string, mark, word = match.groups()
            tokens.append((string[1:-1] if string else mark or word, bool(mark), line))
        if content[position:].strip():
            raise CheckError(f"{path}: unreadable Liberty text '{content[position:]}'")
    return tokens


def parse_liberty(path):
    tokens = liberty_tokens(path)
    index = 0

    def at(mark):
        return index < len(tokens) and tokens[index][1] and tokens[index][0] == mark

    def take(mark=None):
        nonlocal index
        if index >= len(tokens):
            raise CheckError(f"{path}: Liberty ends early")
        text, is_mark, line = tokens[index]
        if mark is not None and not (is_mark and text == mark):
            raise CheckError(f"{path}:{line}: expected '{mark}', found '{text}'")
        index += 1
        return text

    def group_arguments():
        arguments = [""]
        while not at(")"):
            if at(","):
                arguments.append("")
                take()
            else:
                arguments[-1] += take()
        take(")")
        return [argument for argument in arguments if argument]

    # Some kit files end a simple attribute at the line's end, without ';'.
    def body(group):
        while not at("}"):
            name, _, line = tokens[index]
            take()
            if at(":"):
                take()
                value = []
                while index < len(tokens) and tokens[index][2] == line and not at(";") and not at("}"):
                    value.append(take())
                if at(";"):
                    take()
                group.attributes[name] = " ".join(value)
            elif at("("):
                take()
                arguments = group_arguments()
                if at("{"):
                    take()
                    child = Group(name, arguments)
                    body(child)
                    group.groups.append(child)
                elif at(";"):
                    take()
            else:
                raise CheckError(f"{path}:{line}: unparsed Liberty statement at '{name}'")
        take("}")

    kind = take()
    take("(")
    library = Group(kind, group_arguments())
    take("{")
    body(library)
    if library.kind != "library":
        raise CheckError(f"{path} is not a Liberty library")
    return library


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.sequential = False
        self.macro = False
        self.constant = False
        self.gate_pin = None


def read_cells(paths):
    cells = {}
    for path in paths:
        library = parse_liberty(path)
        widths = {}
        for bus_type in library.children("type"):
            first = int(bus_type.attributes.get("bit_from", 0))
            last = int(bus_type.attributes.get("bit_to", 0))
            step = 1 if last >= first else -1
            widths[bus_type.arguments[0]] = list(range(first, last + step, step))
        for group in library.children("cell"):
            cell = Cell(group.arguments[0])
            for pin in group.children("pin"):
                direction = pin.attributes.get("direction", "")
                if direction == "internal":
                    continue
                cell.pins[pin.arguments[0]] = (direction, [pin.arguments[0]])
                if pin.attributes.get("clock_gate_enable_pin") == "true":
                    cell.gate_pin = pin.arguments[0]
            for bus in group.children("bus"):
                bus_type = bus.attributes.get("bus_type")
                if bus_type not in widths:
                    raise CheckError(f"{path}: bus {bus.arguments[0]} of {cell.name} has no known bus_type")
                direction = bus.attributes.get("direction") or next(
                    (pin.attributes["direction"] for pin in bus.children("pin") if "direction" in pin.attributes), "")
                cell.pins[bus.arguments[0]] = (direction, [f"{bus.arguments[0]}[{bit}]" for bit in widths[bus_type]])
            cell.sequential = any(group.children(kind) for kind in ("ff", "latch", "ff_bank", "latch_bank",
                                                                     "statetable"))
            cell.macro = bool(group.children("memory")) or group.attributes.get("is_macro_cell") == "true"
            inputs = [name for name, (direction, _) in cell.pins.items() if direction in ("input", "inout")]
            outputs = [pin for pin in group.children("pin") if pin.attributes.get("direction") == "output"]
            cell.constant = not inputs and bool(outputs) and all(
                pin.attributes.get("function") in ("0", "1") for pin in outputs)
            if "clock_gating_integrated_cell" in group.attributes and not cell.gate_pin:
                raise CheckError(f"{path}: clock gate {cell.name} has no enable pin")
            for name, (direction, _) in cell.pins.items():
                if direction not in ("input", "output", "inout"):
                    raise CheckError(f"{path}: pin {name} of {cell.name} has no direction")
            cells[cell.name] = cell
    return cells


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

NETLIST_TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<mark>[()\[\]{}:;,.=\#])
""", re.S | re.X)

DECLARATIONS = ("input", "output", "inout", "wire", "tri")


def netlist_tokens(path):
    text = Path(path).read_text()
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = NETLIST_TOKEN.match(text, position)
        if not match:
            raise CheckError(f"{path}:{line}: unparsed text '{text[position:position + 40].splitlines()[0]}'")
        kind = match.lastgroup
        value = match.group()
        if kind == "escaped":
            kind, value = "name", value[1:]
        if kind != "space":
            tokens.append((kind, value, line))
        line += value.count("\n") if kind == "space" else 0
        position = match.end()
    return tokens


def constant_bits(text):
    width, _, digits = text.partition("'")
    digits = digits.lstrip("sS")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[digits[0].lower()]
    digits = digits[1:].strip().replace("_", "")
    if re.search(r"[xXzZ?]", digits):
        bits = ["x"] * (int(width) if width else len(digits) * {2: 1, 8: 3, 16: 4}.get(base, 1))
    else:
        value = int(digits, base)
        count = int(width) if width else max(value.bit_length(), 1)
        bits = [str((value >> bit) & 1) for bit in reversed(range(count))]
    return [f"'{bit}" for bit in bits]


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.cells = cells
        self.ranges = {}
        self.scalars = set()
        self.inputs = set()
        self.instances = {}
        self.drivers = {}
        self.tokens = netlist_tokens(path)
        self.index = 0
        self.parse()

    def fail(self, message):
        line = self.tokens[min(self.index, len(self.tokens) - 1)][2] if self.tokens else 0
        raise CheckError(f"{self.path}:{line}: {message}")

    def peek(self):
        return self.tokens[self.index][1] if self.index < len(self.tokens) else None

    def take(self, expected=None, kind=None):
        if self.index >= len(self.tokens):
            self.fail("netlist ends early")
        token_kind, value, _ = self.tokens[self.index]
        if (expected is not None and value != expected) or (kind is not None and token_kind != kind):
            self.fail(f"unparsed at '{value}'")
        self.index += 1
        return value

    def number(self):
        return int(self.take(kind="number"))

    # Module and statements
    def parse(self):
        modules = 0
        while self.index < len(self.tokens):
            self.take("module")
            modules += 1
            if modules > 1:
                self.fail("more than one module; the check reads a flat netlist")
            self.take(kind="name")
            if self.peek() == "(":
                self.take("(")
                while self.peek() != ")":
                    self.take(kind="name")
                    if self.peek() == ",":
                        self.take(",")
                self.take(")")
            self.take(";")
            while self.peek() != "endmodule":
                self.statement()
            self.take("endmodule")
        if not modules:
            self.fail("no module")
        for name in self.scalars:
            if name.endswith("]") and name[:name.rindex("[")] in self.ranges:
                raise CheckError(f"{self.path}: net {name} is also a bit of the bus {name[:name.rindex('[')]}")

    def statement(self):
        word = self.take(kind="name")
        if word in DECLARATIONS:
            self.declaration(word)
        elif word == "assign":
            self.assignment()
        else:
            self.instance(word)

    def declaration(self, word):
        if word != "wire" and self.peek() == "wire":
            self.take()
        span = None
        if self.peek() == "[":
            self.take("[")
            first = self.number()
            self.take(":")
            last = self.number()
            self.take("]")
            span = (first, last)
        while True:
            name = self.take(kind="name")
            if span:
                self.ranges[name] = span
            else:
                self.scalars.add(name)
            if word in ("input", "inout"):
                self.inputs.add(name)
            mark = self.take()
            if mark == ";":
                return
            if mark != ",":
                self.fail(f"unparsed declaration of {name}")

    def assignment(self):
        while True:
            target = self.expression()
            self.take("=")
            source = self.expression()
            if len(target) != len(source):
                self.fail(f"assign of {len(source)} bits to {len(target)}")
            for net, driver in zip(target, source):
                self.drive(net, ("assign", driver))
            mark = self.take()
            if mark == ";":
                return
            if mark != ",":
                self.fail("unparsed assign")

    def instance(self, cell_name):
        name = self.take(kind="name")
        if cell_name not in self.cells:
            self.fail(f"unknown cell {cell_name} of {name}")
        cell = self.cells[cell_name]
        self.take("(")
        connections = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take(kind="name")
            if pin not in cell.pins:
                self.fail(f"{cell_name} has no pin {pin} ({name})")
            self.take("(")
            bits = [] if self.peek() == ")" else self.expression()
            self.take(")")
            direction, pin_bits = cell.pins[pin]
            if bits and len(bits) != len(pin_bits):
                self.fail(f"{len(bits)} bits on pin {pin} of {len(pin_bits)} ({name})")
            for pin_bit, net in zip(pin_bits, bits):
                connections[pin_bit] = net
                if direction == "output":
                    self.drive(net, ("cell", name, pin_bit))
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        if name in self.instances:
            self.fail(f"instance {name} appears twice")
        self.instances[name] = (cell, connections)

    def drive(self, net, driver):
        if net.startswith("'"):
            self.fail(f"a constant is driven ({driver})")
        if net in self.drivers:
            self.fail(f"net {net} has more than one driver")
        self.drivers[net] = driver

    # Expressions, as bit lists from the most significant bit
    def expression(self):
        if self.peek() == "{":
            self.take("{")
            if self.tokens[self.index][0] == "number" and self.tokens[self.index + 1][1] == "{":
                count = self.number()
                bits = self.expression()
                self.take("}")
                return bits * count
            bits = []
            while True:
                bits += self.expression()
                mark = self.take()
                if mark == "}":
                    return bits
                if mark != ",":
                    self.fail("unparsed concatenation")
        kind, value, _ = self.tokens[self.index]
        if kind == "constant":
            self.index += 1
            return constant_bits(value)
        name = self.take(kind="name")
        if self.peek() == "[":
            self.take("[")
            first = self.number()
            last = first
            if self.peek() == ":":
                self.take(":")
                last = self.number()
            self.take("]")
        elif name in self.ranges:
            first, last = self.ranges[name]
        else:
            return [name]
        step = 1 if last >= first else -1
        return [f"{name}[{bit}]" for bit in range(first, last + step, step)]

    def ports(self):
        found = set()
        for name in self.inputs:
            if name in self.ranges:
                first, last = self.ranges[name]
                step = 1 if last >= first else -1
                found.update(f"{name}[{bit}]" for bit in range(first, last + step, step))
            else:
                found.add(name)
        return found


# ------------------------------------------------------------------------------
# Enable cones
# ------------------------------------------------------------------------------

class Cone:
    def __init__(self, gate):
        self.gate = gate
        self.cells = set()
        self.registers = set()
        self.macros = set()
        self.ports = set()
        self.problems = []

    @property
    def passed(self):
        return not self.ports and not self.problems


def trace(netlist, gate, ports):
    cell, connections = netlist.instances[gate]
    cone = Cone(gate)
    start = connections.get(cell.gate_pin)
    if start is None:
        cone.problems.append(f"{cell.gate_pin} unconnected")
        return cone
    stack = [start]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net.startswith("'"):
            continue
        if net in ports:
            cone.ports.add(net)
            continue
        driver = netlist.drivers.get(net)
        if driver is None:
            cone.problems.append(f"{net} undriven")
        elif driver[0] == "assign":
            stack.append(driver[1])
        else:
            name = driver[1]
            source, pins = netlist.instances[name]
            if source.sequential:
                cone.registers.add(name)
            elif source.macro:
                cone.macros.add(name)
            elif not source.constant:
                cone.cells.add(name)
                for pin, (direction, bits) in source.pins.items():
                    if direction == "output":
                        continue
                    for bit in bits:
                        if bit not in pins:
                            cone.problems.append(f"{pin} of {name} unconnected")
                        else:
                            stack.append(pins[bit])
    return cone


def group_name(instance):
    return re.sub(r"\[\d+\]", "[*]", instance)


def main():
    parser = argparse.ArgumentParser(description="Traces the enable of every clock gate back to registers, "
                                                 "macros and constants, and fails on one that reaches an input port.")
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", required=True, help="cell and macro libraries")
    parser.add_argument("--registers", action="store_true", help="list the registers at each cone's boundary")
    arguments = parser.parse_args()

    try:
        cells = read_cells(arguments.liberty)
        netlist = Netlist(arguments.netlist, cells)
    except (CheckError, OSError, ValueError) as error:
        print(f"gate enables: failed, {error}")
        return 1
    gates = sorted(name for name, (cell, _) in netlist.instances.items() if cell.gate_pin)
    if not gates:
        print(f"gate enables: failed, no clock gate in {arguments.netlist}")
        return 1

    ports = netlist.ports()
    cones = [trace(netlist, gate, ports) for gate in gates]
    print(f"{'clock gate':60s} {'cells':>6s} {'registers':>9s} {'macros':>6s}  result")
    for cone in cones:
        print(f"{cone.gate:60s} {len(cone.cells):6d} {len(cone.registers):9d} {len(cone.macros):6d}  "
              f"{'PASS' if cone.passed else 'FAIL'}")
        if cone.ports:
            print(f"    reaches input ports {', '.join(sorted(cone.ports))}")
        for problem in cone.problems[:5]:
            print(f"    {problem}")
        if arguments.registers:
            for register in sorted({group_name(name) for name in cone.registers | cone.macros}):
                print(f"    from {register}")

    # Groups
    groups = defaultdict(list)
    for cone in cones:
        groups[group_name(cone.gate)].append(cone)
    print()
    print(f"{'group':60s} {'gates':>6s} {'cells':>9s} {'registers':>9s}  result")
    for name, members in sorted(groups.items()):
        sizes = sorted(len(cone.cells) for cone in members)
        registers = sorted(len(cone.registers) for cone in members)
        failed = sum(not cone.passed for cone in members)
        print(f"{name:60s} {len(members):6d} {f'{sizes[0]}-{sizes[-1]}':>9s} "
              f"{f'{registers[0]}-{registers[-1]}':>9s}  {'PASS' if not failed else f'FAIL ({failed})'}")

    failed = sum(not cone.passed for cone in cones)
    print(f"gate enables: {len(cones)} gates, {len(cones) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
