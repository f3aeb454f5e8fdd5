#!/usr/bin/env python3
# ==============================================================================
# eco_patch.py - functional ECO patch from a new netlist
# ==============================================================================

import argparse
import itertools
import re
import sys
from collections import defaultdict
from pathlib import Path

MAX_FANOUT = 8
FANOUT_BUFFER = "sg13g2_buf_2"
SCAN_TWIN = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}
SCAN_EXCLUDE = r"\.(meta_q|sync_q)(\[|\$|$)"
TIE_CELLS = {1: ("sg13g2_tiehi", "L_HI"), 0: ("sg13g2_tielo", "L_LO")}
DELAY_CELLS = re.compile(r"sg13g2_dlygate")
ANTENNA_CELLS = re.compile(r"sg13g2_antenna")

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
NET = re.compile(r"\\\S+(?:\s+\[\d+\])?|[A-Za-z_][\w$]*(?:\[\d+\])?")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*$", re.S)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*$", re.S)
SKIPPED = re.compile(r"^\s*(module|wire|endmodule)\b")


def fail(message):
    sys.exit(f"eco_patch: error: {message}")


def plain(name):
    """Verilog identifier without its escape; a bit of an escaped bus name
    joins it."""
    if name.startswith("\\"):
        return re.sub(r"\s+\[", "[", name[1:])
    return name


def register_name(name):
    """Register name without the synthesis suffix after '$'."""
    return name.split("$", 1)[0]


def parse_pins(text, where):
    """Pins and nets of an instance; a concatenation on a bus pin gives its
    bits, the first item to the highest."""
    pins = {}
    found = CONNECTION.findall(text)
    if len(found) != text.count(".") - sum(p.count(".") for _, p in found):
        fail(f"{where}: unparsed connections")
    for pin, value in found:
        value = value.strip()
        if value.startswith("{"):
            if not value.endswith("}"):
                fail(f"{where}: unparsed concatenation on {pin}")
            items = [i.strip() for i in value[1:-1].split(",")]
            for index, item in enumerate(items):
                if not NET.fullmatch(item):
                    fail(f"{where}: unparsed item {item} on {pin}")
                pins[f"{pin}[{len(items) - 1 - index}]"] = plain(item)
        elif value and not NET.fullmatch(value):
            fail(f"{where}: unparsed net {value} on {pin}")
        else:
            pins[pin] = plain(value)
    return pins


def glob_match(name, pattern):
    """Tcl-like match: only * and ? are wild, brackets are literal."""
    expression = re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".")
    return re.fullmatch(expression, name) is not None


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

class Netlist:
    def __init__(self, path):
        self.cells = {}          # instance -> (master, {pin: net})
        self.ports = {}          # bit name -> direction
        alias = {}
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
        body = text.split(";")
        for statement in body:
            if not statement.strip():
                continue
            if SKIPPED.match(statement):
                continue
            port = PORT.match(statement)
            if port:
                direction, high, low, name = port.groups()
                name = plain(name)
                if high is None:
                    self.ports[name] = direction
                else:
                    for bit in range(int(low), int(high) + 1):
                        self.ports[f"{name}[{bit}]"] = direction
                continue
            assign = ASSIGN.match(statement)
            if assign:
                alias[plain(assign.group(1))] = plain(assign.group(2))
                continue
            instance = INSTANCE.match(statement)
            if not instance:
                fail(f"{path}: unparsed statement: {statement.strip()[:120]}")
            master, name, connections = instance.groups()
            self.cells[plain(name)] = (master, parse_pins(connections, f"{path}: {name}"))
        self.alias = alias

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net


# ------------------------------------------------------------------------------
# Library
# ------------------------------------------------------------------------------

def parse_function(text, pins):
    """Liberty function as a Python expression over the named pins."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            value = f"(not {primary()})"
        elif token == "(":
            value = expression()
            if take() != ")":
                fail(f"bad function {text}")
        elif token in ("0", "1"):
            value = "True" if token == "1" else "False"
        elif token in pins:
            value = f"v[{pins.index(token)}]"
        else:
            fail(f"function {text} names {token}, not an input")
        while peek() == "'":
            take()
            value = f"(not {value})"
        return value

    def term():
        value = primary()
        while peek() in ("*", "&") or (peek() not in (None, "+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            value = f"({value} and {primary()})"
        return value

    def xor():
        value = term()
        while peek() == "^":
            take()
            value = f"({value} != {term()})"
        return value

    def expression():
        value = xor()
        while peek() in ("+", "|"):
            take()
            value = f"({value} or {xor()})"
        return value

    result = expression()
    if position != len(tokens):
        fail(f"bad function {text}")
    return eval(f"lambda v: {result}")


class Library:
    def __init__(self, liberty_files, lef_files):
        self.directions = defaultdict(dict)   # master -> pin -> INPUT/OUTPUT/INOUT
        self.sizes = {}                       # master -> (width, height) in um
        self.functions = {}                   # master -> (inputs, output, truth table)
        self.sequential = set()
        for path in lef_files:
            self.read_lef(path)
        for path in liberty_files:
            self.read_liberty(path)
        self.groups = {}
        for master, (inputs, _, table) in self.functions.items():
            self.groups[master] = symmetric_groups(len(inputs), table)

    def read_lef(self, path):
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                self.sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                self.directions[macro][pin] = words[1]
            elif words[0] == "USE" and macro and pin and words[1] in ("POWER", "GROUND"):
                self.directions[macro].pop(pin, None)
                pin = None
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None

    def read_liberty(self, path):
        cell = pin = None
        depth = 0
        pins = {}
        sequential = False
        for line in Path(path).read_text().splitlines():
            stripped = line.strip()
            match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", stripped)
            if match and depth == 1:
                cell, pins, sequential = match.group(1), {}, False
            elif cell and re.match(r"(ff|latch|statetable|clock_gating_integrated_cell)\b", stripped):
                sequential = True
            elif cell and depth == 2:
                match = re.match(r"pin\s*\(\s*\"?([\w]+)\"?\s*\)", stripped)
                if match:
                    pin = match.group(1)
                    pins[pin] = {}
            if cell and pin and depth == 3:
                match = re.match(r"(direction|function)\s*:\s*\"?([^\";]*)\"?\s*;", stripped)
                if match:
                    pins[pin][match.group(1)] = match.group(2).strip()
            depth += line.count("{") - line.count("}")
            if cell and depth <= 2:
                pin = None
            if cell and depth <= 1:
                self.finish_cell(cell, pins, sequential)
                cell = None

    def finish_cell(self, cell, pins, sequential):
        if sequential:
            self.sequential.add(cell)
            return
        inputs = sorted(p for p, a in pins.items() if a.get("direction") == "input")
        outputs = [p for p, a in pins.items() if a.get("direction") == "output" and "function" in a]
        if len(outputs) != 1 or any(a.get("direction") == "output" and "function" not in a
                                    for a in pins.values()):
            return
        evaluate = parse_function(pins[outputs[0]]["function"], inputs)
        table = 0
        for index, values in enumerate(itertools.product((False, True), repeat=len(inputs))):
            if evaluate(values[::-1]):
                table |= 1 << index
        self.functions[cell] = (inputs, outputs[0], table)

    def is_output(self, master, pin):
        if master not in self.directions:
            fail(f"no LEF view of {master}")
        return self.directions[master].get(pin) == "OUTPUT"


def permuted(table, count, permutation):
    result = 0
    for index in range(1 << count):
        bits = [(index >> i) & 1 for i in range(count)]
        source = sum(bits[permutation[i]] << i for i in range(count))
        if (table >> source) & 1:
            result |= 1 << index
    return result


def symmetric_groups(count, table):
    """Input positions that can be swapped freely, as groups."""
    parent = list(range(count))

    def root(i):
        while parent[i] != i:
            i = parent[i]
        return i

    for i, j in itertools.combinations(range(count), 2):
        swap = list(range(count))
        swap[i], swap[j] = j, i
        if permuted(table, count, swap) == table:
            parent[root(j)] = root(i)
    groups = defaultdict(list)
    for i in range(count):
        groups[root(i)].append(i)
    return [g for g in groups.values() if len(g) > 1]


# ------------------------------------------------------------------------------
# Structural signatures
# ------------------------------------------------------------------------------

class Signatures:
    """Interned structure of nets. Buffers are transparent, inverter pairs
    cancel, and drive strengths and swaps of like pins do not count."""

    def __init__(self, library):
        self.library = library
        self.table = {}
        self.keys = []
        self.inverse = {}

    def intern(self, key):
        value = self.table.get(key)
        if value is None:
            value = len(self.keys)
            self.table[key] = value
            self.keys.append(key)
        return value

    def node(self, master, children):
        inputs, _, table = self.library.functions[master]
        count = len(inputs)
        if count == 0:
            return self.intern(("C", table & 1))
        if count == 1 and table == 0b10:
            return children[0]
        if count == 1 and table == 0b01:
            child = children[0]
            if child in self.inverse:
                return self.inverse[child]
            value = self.intern(("N", child))
            self.inverse[value] = child
            return value
        children = list(children)
        for group in self.library.groups[master]:
            for position, value in zip(group, sorted(children[i] for i in group)):
                children[position] = value
        return self.intern((table, count, tuple(children)))

    def constant(self, signature):
        key = self.keys[signature]
        return key[1] if key[0] == "C" else None


class Design:
    """A netlist with the drivers, loads and signatures of its nets."""

    def __init__(self, netlist, library, signatures):
        self.netlist = netlist
        self.library = library
        self.signatures = signatures
        self.cells = netlist.cells
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.cells.items():
            for pin, net in list(pins.items()):
                if not net:
                    continue
                net = netlist.resolve(net)
                pins[pin] = net
                if library.is_output(master, pin):
                    if net in self.driver:
                        fail(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.port_nets = {}
        self.output_nets = set()
        for port, direction in netlist.ports.items():
            net = netlist.resolve(port)
            if direction == "input":
                self.driver.setdefault(net, (None, port))
                self.port_nets[net] = port
            else:
                self.loads[net].append((None, port))
                self.output_nets.add(net)
        self.registers = {}
        for name, (master, pins) in self.cells.items():
            if master in library.sequential and "Q" in library.directions[master]:
                stripped = register_name(name)
                if stripped in self.registers:
                    fail(f"two registers named {stripped}")
                self.registers[stripped] = name
        self.cache = {}

    def master(self, cell):
        return self.cells[cell][0]

    def leaf(self, net):
        """Key of a net that no combinational cell drives. Only ports and
        named cells (registers, clock gates, macros) match between netlists;
        cells that synthesis numbered never do."""
        if net not in self.driver:
            return ("U", id(self), net)
        cell, pin = self.driver[net]
        if cell is None:
            return ("P", pin)
        if re.fullmatch(r"_\d+_", cell):
            return ("X", id(self), cell, pin)
        return ("L", register_name(cell), pin)

    def signature(self, net):
        functions = self.library.functions
        stack = [net]
        active = set()
        while stack:
            current = stack[-1]
            if current in self.cache:
                stack.pop()
                continue
            driver = self.driver.get(current)
            master = self.master(driver[0]) if driver and driver[0] else None
            if master not in functions:
                self.cache[current] = self.signatures.intern(self.leaf(current))
                stack.pop()
                continue
            pins = self.cells[driver[0]][1]
            inputs = [pins.get(p) for p in functions[master][0]]
            if any(n is None for n in inputs):
                fail(f"cell {driver[0]} has an open input")
            missing = [n for n in inputs if n not in self.cache]
            if missing:
                if current in active:
                    fail(f"combinational loop through {current}")
                active.add(current)
                stack.extend(missing)
                continue
            stack.pop()
            active.discard(current)
            self.cache[current] = self.signatures.node(master, [self.cache[n] for n in inputs])
        return self.cache[net]


# ------------------------------------------------------------------------------
# Start database
# ------------------------------------------------------------------------------

def read_places(path):
    """Instances and nets of the start database, with their database names."""
    dbu = None
    places, names, net_names = {}, {}, {}
    for line in Path(path).read_text().splitlines():
        words = line.split("\t")
        if words[0] == "dbu":
            dbu = int(words[1])
        elif words[0] == "I":
            key = words[1].replace("\\", "")
            names[key] = words[1]
            places[key] = ((int(words[3]) + int(words[5])) / 2 / dbu,
                           (int(words[4]) + int(words[6])) / 2 / dbu)
        elif words[0] == "N":
            net_names[words[1].replace("\\", "")] = words[1]
        else:
            fail(f"{path}: unparsed line: {line[:80]}")
    if not dbu:
        fail(f"{path} has no dbu line")
    return dbu, places, names, net_names


def database_name(name):
    """Database form of a name from the netlist, whose brackets are escaped
    as the netlist reader does with escaped identifiers."""
    return name.replace("[", "\\[").replace("]", "\\]")


def read_leaves(path):
    leaves = {}
    for line in Path(path).read_text().splitlines():
        if line.startswith("#") or line.startswith("leaf_net"):
            continue
        words = line.split()
        if len(words) < 5:
            fail(f"{path}: unparsed line: {line}")
        leaves[words[0]] = {"sinks": int(words[2]), "units": {w.split(".")[0] for w in words[4:]}}
    if not leaves:
        fail(f"{path} lists no clock leaf")
    return leaves


def unit_of(name):
    return name.split(".", 1)[0]


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# ------------------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------------------

class Patch:
    """Edits of the start database, kept by name until they are written."""

    def __init__(self, prefix, library, signatures, new, start, places):
        self.prefix = prefix
        self.library = library
        self.signatures = signatures
        self.new = new
        self.start = start
        self.places = places
        self.counter = itertools.count(1)
        self.cells = {}                      # new instance -> [master, {pin: key}]
        self.nets = set()                    # new nets
        self.rewire = {}                     # (start instance, pin) -> key
        self.extra = defaultdict(int)        # start net -> loads added
        self.lost = defaultdict(int)         # start net -> loads taken off
        self.mapped = {}                     # net of the new netlist -> key
        self.register_q = {}                 # (register, pin) -> key
        self.cone = defaultdict(int)
        self.reused = defaultdict(int)
        self.spare_mode = False
        self.index = defaultdict(list)
        for net in start.driver:
            if net not in start.port_nets:
                self.index[start.signature(net)].append(net)

    # A key is ("old", net) for a net of the start database or ("new", net).

    def loads(self, net):
        base = sum(1 for cell, _ in self.start.loads[net]
                   if cell is None or not ANTENNA_CELLS.match(self.start.master(cell)))
        return base + self.extra[net] - self.lost[net]

    def add_cell(self, master, name=None):
        name = name or f"{self.prefix}_{next(self.counter)}"
        if name in self.cells or name in self.start.cells:
            fail(f"instance name {name} is taken")
        self.cells[name] = [master, {}]
        return name

    def add_net(self, name=None):
        if name is None or name in self.start.driver or name in self.start.loads or name in self.nets:
            name = f"{self.prefix}_net{next(self.counter)}"
        self.nets.add(name)
        return ("new", name)

    def attach(self, cell, pin, key):
        """Connects a pin of a new cell or of a start cell to a key."""
        if key[0] == "tie":
            key = self.tie(key[1])
        elif key[0] == "reg":
            key = self.register_q[(key[1], key[2])]
        if key[0] == "old":
            self.extra[key[1]] += 1
        if cell in self.cells:
            self.cells[cell][1][pin] = key
        else:
            old = self.current(cell, pin)
            if old:
                self.lost[old] += 1
            self.rewire[(cell, pin)] = key

    def current(self, cell, pin):
        """Start net now on a pin of a start cell."""
        if (cell, pin) in self.rewire:
            key = self.rewire[(cell, pin)]
            return key[1] if key[0] == "old" else None
        return self.start.cells[cell][1].get(pin)

    def tie(self, value):
        # On spare cells a tie pin takes a free slot of an existing tie net,
        # chosen once the cell has its place.
        if self.spare_mode:
            return ("tienet", value)
        master, pin = TIE_CELLS[value]
        cell = self.add_cell(master)
        net = self.add_net()
        self.cells[cell][1][pin] = net
        return net

    def best_old(self, signature):
        """The start net of this structure that takes a new load best."""
        ranked = []
        for net in self.index.get(signature, ()):
            cell = self.start.driver[net][0]
            delay = cell is not None and DELAY_CELLS.match(self.start.master(cell)) is not None
            loads = self.loads(net)
            ranked.append((loads >= MAX_FANOUT, delay, loads, net))
        return min(ranked)[3] if ranked else None

    def map_net(self, net, register):
        """Key for a net of the new netlist; builds the part of its cone that
        the start database lacks."""
        functions = self.library.functions
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.mapped:
                stack.pop()
                continue
            signature = self.new.signature(current)
            value = self.signatures.constant(signature)
            if value is not None:
                self.mapped[current] = ("tie", value)
                stack.pop()
                continue
            old = self.best_old(signature)
            if old is not None:
                self.mapped[current] = ("old", old)
                self.reused[register] += 1
                stack.pop()
                continue
            cell, pin = self.new.driver.get(current, (None, None))
            if cell is None:
                what = f"port {pin}" if pin else "no driver"
                fail(f"{current} in the cone of {register} ({what}) has no match in the start database")
            master, pins = self.new.cells[cell]
            if master not in functions:
                stripped = register_name(cell)
                if (stripped, pin) in self.register_q:
                    self.mapped[current] = ("reg", stripped, pin)
                    stack.pop()
                    continue
                fail(f"{cell}/{pin} ({master}) in the cone of {register} has no match in the start database")
            inputs = [pins[p] for p in functions[master][0]]
            missing = [n for n in inputs if n not in self.mapped]
            if missing:
                stack.extend(missing)
                continue
            stack.pop()
            instance = self.add_cell(master)
            self.cone[register] += 1
            for input_pin, input_net in zip(functions[master][0], inputs):
                self.attach(instance, input_pin, self.mapped[input_net])
            output = self.add_net()
            self.cells[instance][1][functions[master][1]] = output
            self.mapped[current] = output
        return self.mapped[net]

    # --------------------------------------------------------------------------
    # Sweep
    # --------------------------------------------------------------------------

    def sweep(self):
        """Start cells whose outputs lost every load, repeatedly."""
        functions = self.library.functions
        removed, dead_nets = [], []
        gone = set()
        work = [net for net in self.lost if self.loads(net) <= 0]
        while work:
            net = work.pop()
            if net in dead_nets or net in self.start.output_nets or self.loads(net) > 0:
                continue
            driver = self.start.driver.get(net)
            if not driver or driver[0] is None or driver[0] in gone:
                continue
            cell = driver[0]
            if self.start.master(cell) not in functions:
                continue
            # Port buffers stay, so that every input port keeps its buffer.
            inputs = [n for p, n in self.start.cells[cell][1].items()
                      if n and not self.library.is_output(self.start.master(cell), p)]
            if any(n in self.start.port_nets for n in inputs):
                continue
            gone.add(cell)
            removed.append(cell)
            dead_nets.append(net)
            for pin, input_net in self.start.cells[cell][1].items():
                if not self.library.is_output(self.start.master(cell), pin) and input_net:
                    self.lost[input_net] += 1
                    work.append(input_net)
        diodes = []
        for net in dead_nets:
            for cell, _ in self.start.loads[net]:
                if cell and ANTENNA_CELLS.match(self.start.master(cell)):
                    diodes.append(cell)
        return removed, diodes, dead_nets

    # --------------------------------------------------------------------------
    # Fanout limit
    # --------------------------------------------------------------------------

    def split_fanout(self, place):
        """Buffers for groups of up to six new loads where a net would pass
        the fanout limit."""
        loads = defaultdict(list)
        for cell, (master, pins) in self.cells.items():
            for pin, key in pins.items():
                if not self.library.is_output(master, pin):
                    loads[key].append((cell, pin))
        for (cell, pin), key in self.rewire.items():
            loads[key].append((cell, pin))

        def where(cell):
            return place[cell] if cell in place else self.places[cell]

        buffers = 0
        for key, pins in loads.items():
            if key[0] == "tienet":
                continue
            if key[0] == "new":
                room = MAX_FANOUT
            else:
                room = MAX_FANOUT - (self.loads(key[1]) - len(pins))
                if room < 1:
                    fail(f"start net {key[1]} has no room for a buffer")
            while len(pins) > room:
                pins.sort(key=lambda item: (round(where(item[0])[1] / 20), where(item[0])[0]))
                grouped = []
                for first in range(0, len(pins), 6):
                    group = pins[first:first + 6]
                    if len(group) == 1:
                        grouped.append(group[0])
                        continue
                    buffer = self.add_cell(FANOUT_BUFFER)
                    output = self.add_net()
                    for cell, pin in group:
                        if cell in self.cells:
                            self.cells[cell][1][pin] = output
                        else:
                            self.rewire[(cell, pin)] = output
                    self.cells[buffer][1].update({"A": key, "X": output})
                    if key[0] == "old":
                        self.extra[key[1]] -= len(group) - 1
                    points = [where(c) for c, _ in group]
                    place[buffer] = (sum(p[0] for p in points) / len(points),
                                     sum(p[1] for p in points) / len(points))
                    grouped.append((buffer, "A"))
                    buffers += 1
                pins = grouped
        return buffers

    # --------------------------------------------------------------------------
    # Places
    # --------------------------------------------------------------------------

    def net_members(self):
        members = defaultdict(list)
        for cell, (_, pins) in self.cells.items():
            for pin, key in pins.items():
                members[key].append(cell)
        for (cell, pin), key in self.rewire.items():
            members[key].append(cell)
        return members

    def estimate_places(self, anchors=None):
        """Each new cell at the mean place of the cells it connects to."""
        members = self.net_members()
        fixed = defaultdict(list)
        links = defaultdict(list)
        for cell, (master, pins) in self.cells.items():
            for pin, key in pins.items():
                if key[0] == "old":
                    driver = self.start.driver.get(key[1])
                    if driver and driver[0]:
                        fixed[cell].append(self.places[driver[0]])
                for other in members[key]:
                    if other == cell:
                        continue
                    if other in self.cells:
                        links[cell].append(other)
                    else:
                        fixed[cell].append(self.places[other])
            if anchors and cell in anchors:
                fixed[cell].extend(anchors[cell])
        place = {}
        for _ in range(200):
            moved = 0.0
            for cell in self.cells:
                points = fixed[cell] + [place[o] for o in links[cell] if o in place]
                if not points:
                    continue
                x = sum(p[0] for p in points) / len(points)
                y = sum(p[1] for p in points) / len(points)
                if cell in place:
                    moved = max(moved, distance(place[cell], (x, y)))
                place[cell] = (x, y)
            if len(place) == len(self.cells) and moved < 0.05:
                break
        missing = [c for c in self.cells if c not in place]
        if missing:
            fail(f"no place for {missing[0]}: it connects to no start cell")
        return place


# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

def read_spares(path):
    """Spare cells of the start database: island, place and type."""
    spares = {}
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t")[:2] != ["island", "x_um"]:
        fail(f"{path} is not a spare list")
    for line in lines[1:]:
        words = line.split("\t")
        if len(words) != 5:
            fail(f"{path}: unparsed line: {line}")
        island, x, y, cell, master = words
        spares[cell] = (master, (float(x), float(y)), island)
    if not spares:
        fail(f"{path} lists no spare cell")
    return spares


def bind_spares(patch, place, free, places):
    """Binds each new cell to a free spare of its type: first the nearest
    spare to the mean place of its drivers and loads, in the order in which
    the cells were built, then swaps between cells of one type, or moves to
    a free spare, wherever that shortens their wires."""
    members = patch.net_members()
    nets_of = defaultdict(list)
    for key, cells in members.items():
        if key[0] in ("new", "old"):
            for cell in cells:
                nets_of[cell].append(key)
    drivers = {}
    for key in members:
        if key[0] == "old":
            driver = patch.start.driver.get(key[1])
            if driver and driver[0]:
                drivers[key] = places[driver[0]]
    bound = {}

    def where(cell):
        if cell in bound:
            return free_place[bound[cell]]
        if cell in place:
            return place[cell]
        return places[cell]

    def others(cell):
        points = []
        for key in nets_of[cell]:
            points.extend(where(o) for o in members[key] if o != cell)
            if key in drivers:
                points.append(drivers[key])
        return points

    def cost(cell, point):
        return sum(distance(point, other) for other in others(cell))

    free_place = {name: entry[1] for name, entry in free.items()}
    by_master = defaultdict(set)
    for name, entry in free.items():
        by_master[entry[0]].add(name)
    short = defaultdict(int)
    for cell, (master, _) in patch.cells.items():
        short[master] += 1
    short = {m: n - len(by_master[m]) for m, n in short.items() if n > len(by_master[m])}
    if short:
        fail("too few free spares: " + ", ".join(f"{m} short by {n}" for m, n in sorted(short.items())))

    for cell, (master, _) in patch.cells.items():
        points = others(cell) or [place[cell]]
        target = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        spare = min(by_master[master], key=lambda name: (distance(free_place[name], target), name))
        by_master[master].discard(spare)
        bound[cell] = spare

    for _ in range(20):
        gain = 0.0
        cells = list(patch.cells)
        for first in cells:
            master = patch.cells[first][0]
            for second in cells:
                if second <= first or patch.cells[second][0] != master:
                    continue
                a, b = bound[first], bound[second]
                before = cost(first, free_place[a]) + cost(second, free_place[b])
                after = cost(first, free_place[b]) + cost(second, free_place[a])
                if after < before - 0.01:
                    bound[first], bound[second] = b, a
                    gain += before - after
            for spare in sorted(by_master[master]):
                current = bound[first]
                before = cost(first, free_place[current])
                after = cost(first, free_place[spare])
                if after < before - 0.01:
                    by_master[master].discard(spare)
                    by_master[master].add(current)
                    bound[first] = spare
                    gain += before - after
        if gain < 0.1:
            break
    return bound, {cell: free_place[spare] for cell, spare in bound.items()}


def write_spare_script(lines, patch, bound, removed, diodes, dead_nets, dead_ties, touched,
                       net_ref, net_names, instance_names, start, library, changed, unchanged):
    """Patch script on spare cells: no cell is added, moved or removed."""

    def spare_ref(cell):
        name = bound[cell] if cell in patch.cells else instance_names[cell]
        return f"[$block findInst {tcl_name(name)}]"

    lines.append("# Spares taken, their inputs off the tie nets")
    for cell in patch.cells:
        master, pins = start.cells[bound[cell]]
        for pin, net in sorted(pins.items()):
            if net and not library.is_output(master, pin):
                lines.append(f"[{spare_ref(cell)} findITerm {pin}] disconnect")
    lines += ["", "# Nets"]
    for net in sorted(patch.nets):
        lines.append(f"odb::dbNet_create $block {tcl_name(database_name(net))}")
    lines += ["", "# Start pins moved to new nets"]
    for (cell, pin), key in sorted(patch.rewire.items()):
        lines.append(f"[{spare_ref(cell)} findITerm {pin}] disconnect")
        lines.append(f"[{spare_ref(cell)} findITerm {pin}] connect {net_ref(key)}")
    lines += ["", "# Pins of the spares taken"]
    for cell, (_, pins) in patch.cells.items():
        for pin, key in sorted(pins.items()):
            lines.append(f"[{spare_ref(cell)} findITerm {pin}] connect {net_ref(key)}")
    lines += ["", "# Replaced logic: its own nets removed, its inputs tied low"]
    for net in dead_nets:
        lines.append(f"odb::dbNet_destroy {net_ref(('old', net))}")
    for cell in removed + diodes:
        for pin in sorted(start.cells[cell][1]):
            lines.append(f"[{spare_ref(cell)} findITerm {pin}] disconnect")
    for (cell, pin), net in sorted(dead_ties.items()):
        lines.append(f"[{spare_ref(cell)} findITerm {pin}] connect {net_ref(('old', net))}")
    lines += ["", "# Lists for the layout script"]
    lines.append("set eco_cells {" + " ".join(tcl_name(bound[c]) for c in patch.cells) + "}")
    lines.append("set eco_nets {" + " ".join(tcl_name(net_names[n]) for n in sorted(touched)) + "}")
    lines.append("set eco_registers {" + " ".join(tcl_name(instance_names[start.registers[r]])
                                                for r in changed if r not in unchanged) + "}")
    lines.append("set eco_disconnected {" + " ".join(tcl_name(instance_names[c]) for c in removed + diodes) + "}")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def tcl_name(name):
    if any(c in name for c in "{}"):
        fail(f"name with a brace: {name}")
    return "{" + name + "}"


def main():
    parser = argparse.ArgumentParser(description="Functional ECO patch of a start database.")
    parser.add_argument("--netlist", required=True, help="netlist of the patched RTL")
    parser.add_argument("--start", required=True, help="netlist of the start database")
    parser.add_argument("--places", required=True, help="instances and nets of the start database")
    parser.add_argument("--leaves", required=True, help="clock leaves with free slots")
    parser.add_argument("--registers", required=True, help="patterns of the changed registers")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--prefix", required=True, help="start of new instance and net names")
    parser.add_argument("--tcl", required=True, help="patch script to write")
    parser.add_argument("--scan-exclude", default=SCAN_EXCLUDE)
    parser.add_argument("--spares", help="spare cells of the start database: the patch then binds "
                        "every new cell to a free spare and changes metal alone")
    parser.add_argument("--region", help="registers of the changed region, for the spare count")
    parser.add_argument("--reach", type=float, help="distance from them within which spares count, um")
    args = parser.parse_args()
    if args.spares and not (args.region and args.reach):
        fail("--spares needs --region and --reach")

    library = Library(args.liberty, args.lef)
    signatures = Signatures(library)
    new = Design(Netlist(args.netlist), library, signatures)
    start = Design(Netlist(args.start), library, signatures)
    spares = read_spares(args.spares) if args.spares else {}
    if spares:
        missing = sorted(set(spares) - set(start.cells))
        if missing:
            fail(f"{len(missing)} spare cells are not in the start netlist, such as {missing[0]}")
        start.registers = {r: c for r, c in start.registers.items() if c not in spares}
    dbu, places, instance_names, net_names = read_places(args.places)
    leaves = read_leaves(args.leaves)
    patterns = [line.split("#", 1)[0].strip() for line in Path(args.registers).read_text().splitlines()]
    patterns = [p for p in patterns if p]
    if not patterns:
        fail(f"{args.registers} names no register")

    # --------------------------------------------------------------------------
    # Registers
    # --------------------------------------------------------------------------

    # New names follow the start database's form of register names.
    wrong = [c for c in start.registers.values() if database_name(c) != instance_names.get(c)]
    if wrong:
        fail(f"{len(wrong)} register names of the start database are not in the expected form, "
             f"such as {instance_names.get(wrong[0], wrong[0])}")

    missing = sorted(set(start.registers) - set(new.registers))
    if missing:
        fail(f"{len(missing)} registers of the start database are not in the new netlist, such as {missing[0]}")
    added = sorted(set(new.registers) - set(start.registers))
    listed = set()
    for pattern in patterns:
        found = [r for r in new.registers if glob_match(r, pattern)]
        if not found:
            fail(f"no register of the new netlist matches {pattern}")
        listed.update(found)

    # Registers that read a new register are changed too.
    new_q = {new.cells[new.registers[r]][1].get("Q") for r in added}
    reached, work = set(new_q), list(new_q)
    readers = set()
    while work:
        net = work.pop()
        for cell, pin in new.loads[net]:
            if cell is None:
                fail(f"new register output reaches port {pin}")
            master = new.master(cell)
            if master in library.functions:
                output = new.cells[cell][1][library.functions[master][1]]
                if output not in reached:
                    reached.add(output)
                    work.append(output)
            elif register_name(cell) in new.registers and pin == "D":
                readers.add(register_name(cell))
            else:
                fail(f"new register output reaches {cell}/{pin} ({master})")
    changed = sorted((listed | readers) - set(added))

    patch = Patch(args.prefix, library, signatures, new, start, places)
    patch.spare_mode = bool(spares)

    # New registers, with their outputs first, since cones may read them
    new_cells = {}
    for register in added:
        cell = new.registers[register]
        master, pins = new.cells[cell]
        plain_master = master
        if not re.search(args.scan_exclude, register):
            if master not in SCAN_TWIN:
                fail(f"no scan twin of {master} for {register}")
            master = SCAN_TWIN[master]
        name = patch.add_cell(master, cell)
        new_cells[register] = (name, plain_master != master)
        for pin, net in pins.items():
            if library.is_output(plain_master, pin) and new.loads[net]:
                patch.register_q[(register, pin)] = patch.add_net(net)
                patch.cells[name][1][pin] = patch.register_q[(register, pin)]

    # Changed registers take their new data cone.
    unchanged = []
    for register in changed:
        cell = start.registers[register]
        new_pins = new.cells[new.registers[register]][1]
        old_pins = start.cells[cell][1]
        for pin in ("CLK", "RESET_B"):
            if pin in new_pins and new.signature(new_pins[pin]) != start.signature(old_pins[pin]):
                fail(f"{register}: the new netlist changes its {pin}")
        if new.signature(new_pins["D"]) == start.signature(old_pins["D"]):
            unchanged.append(register)
            continue
        patch.attach(cell, "D", patch.map_net(new_pins["D"], register))

    for register in added:
        name = new_cells[register][0]
        pins = new.cells[new.registers[register]][1]
        patch.attach(name, "D", patch.map_net(pins["D"], register))

    # --------------------------------------------------------------------------
    # Clock, reset and scan of new registers
    # --------------------------------------------------------------------------

    estimate = patch.estimate_places()
    leaf_places = {}
    for leaf in leaves:
        sinks = [places[c] for c, _ in start.loads[leaf] if c]
        if not sinks:
            fail(f"clock leaf {leaf} has no sinks in the start database")
        if len(sinks) != leaves[leaf]["sinks"]:
            fail(f"clock leaf {leaf} has {len(sinks)} sinks, the list says {leaves[leaf]['sinks']}")
        leaf_places[leaf] = (sum(p[0] for p in sinks) / len(sinks), sum(p[1] for p in sinks) / len(sinks))

    scan_flops = [r for r, c in start.registers.items() if start.master(c).startswith("sg13g2_sdf")]
    choices = []
    for register in added:
        name, scan = new_cells[register]
        pins = new.cells[new.registers[register]][1]
        here = estimate[name]
        unit = unit_of(register)
        clock = new.signature(pins["CLK"])

        # Clock leaf with a free slot, serving the same unit if one is near
        best = None
        for leaf, entry in leaves.items():
            if start.signature(leaf) != clock or patch.loads(leaf) >= MAX_FANOUT:
                continue
            score = distance(here, leaf_places[leaf])
            score += 0 if unit in entry["units"] else 200
            score += 50 if patch.loads(leaf) >= 6 else 0
            if best is None or score < best[0]:
                best = (score, leaf)
        if best is None:
            fail(f"{register}: no clock leaf with a free slot on its clock")
        leaf = best[1]
        patch.attach(name, "CLK", ("old", leaf))

        # Nearest scan flop of the unit on the same clock
        neighbours = []
        for other in scan_flops:
            cell = start.registers[other]
            other_pins = start.cells[cell][1]
            if unit_of(other) != unit or start.signature(other_pins["CLK"]) != clock:
                continue
            neighbours.append((distance(here, places[cell]), other))
        if not neighbours:
            fail(f"{register}: no scan flop of {unit} on its clock")
        neighbours.sort()
        neighbour = start.registers[neighbours[0][1]]

        # Reset: a tie, or the reset net of the nearest register of the unit
        # with the same reset and a free slot on it
        reset = new.signature(pins["RESET_B"])
        value = signatures.constant(reset)
        if value is not None:
            patch.attach(name, "RESET_B", ("tie", value))
            reset_net = "tie"
        else:
            ranked = []
            for other in start.registers.values():
                net = start.cells[other][1].get("RESET_B")
                if net and start.signature(net) == reset and patch.loads(net) < MAX_FANOUT:
                    penalty = 0 if unit_of(register_name(other)) == unit else 200
                    ranked.append((distance(here, places[other]) + penalty, net))
            if not ranked:
                fail(f"{register}: no reset net with a free slot")
            reset_net = min(ranked)[1]
            patch.attach(name, "RESET_B", ("old", reset_net))

        if scan:
            # Scan enable of the nearest scan flop with a free slot on it
            ranked = []
            for other in scan_flops:
                cell = start.registers[other]
                net = start.cells[cell][1].get("SCE")
                if net and patch.loads(net) < MAX_FANOUT:
                    ranked.append((distance(here, places[cell]), net))
            if not ranked:
                fail(f"{register}: no scan enable net with a free slot")
            patch.attach(name, "SCE", ("old", min(ranked)[1]))

            # Spliced in ahead of the neighbour, which keeps the chain one path
            scan_in = patch.rewire.get((neighbour, "SCD")) or ("old", patch.current(neighbour, "SCD"))
            patch.attach(name, "SCD", scan_in)
            q = patch.register_q.get((register, "Q"))
            if q is None:
                q = patch.register_q[(register, "Q")] = patch.add_net(pins["Q"])
                patch.cells[name][1]["Q"] = q
            patch.attach(neighbour, "SCD", q)
        choices.append((register, name, leaf, neighbour, reset_net))

    # --------------------------------------------------------------------------
    # Fanout, sweep and places
    # --------------------------------------------------------------------------

    removed, diodes, dead_nets = patch.sweep()
    anchors = {}
    for register, name, leaf, neighbour, _ in choices:
        anchors[name] = [leaf_places[leaf], places[neighbour]]
    fanout_buffers = patch.split_fanout(patch.estimate_places(anchors))
    place = patch.estimate_places(anchors)
    over = [n for n in patch.extra if patch.extra[n] > 0 and patch.loads(n) > MAX_FANOUT]
    if over:
        fail(f"{len(over)} start nets would carry more than {MAX_FANOUT} loads: " + ", ".join(
            f"{n} ({len(start.loads[n])} loads, {patch.extra[n]} added, {patch.lost[n]} taken off)"
            for n in over[:6]))


    # --------------------------------------------------------------------------
    # Spare cells
    # --------------------------------------------------------------------------

    if spares:
        if added:
            fail(f"{len(added)} new registers: a change on spare cells adds none")
        free = {}
        for cell, entry in spares.items():
            master, pins = start.cells[cell]
            if master in library.functions and not any(
                    net for pin, net in pins.items() if library.is_output(master, pin)):
                free[cell] = entry
        estimate = dict(place)
        bound, place = bind_spares(patch, place, free, places)

        # Spares within reach of the region's registers, against the need
        region = re.compile(args.region)
        anchors = [places[c] for r, c in start.registers.items() if region.search(r)]
        if not anchors:
            fail(f"no register matches {args.region}")
        need = defaultdict(int)
        for cell, (master, _) in patch.cells.items():
            need[master] += 1
        near = defaultdict(int)
        for cell, (master, point, _) in free.items():
            if min(distance(point, a) for a in anchors) <= args.reach:
                near[master] += 1
        spare_rows = [(m, need[m], near[m]) for m in sorted(need)]
        for master, count, found in spare_rows:
            if found < 2 * count:
                print(f"eco_patch: {master}: {found} free spares within {args.reach:g} um of the region, "
                      f"{count} needed: fewer than twice over")

        # Inputs of the spares taken leave their tie nets.
        for cell, spare in bound.items():
            master, pins = start.cells[spare]
            for pin, net in pins.items():
                if net and not library.is_output(master, pin):
                    patch.lost[net] += 1

        # Tie nets and their free slots
        tie_nets = {}
        for net, (cell, _) in start.driver.items():
            if cell and start.master(cell) in (TIE_CELLS[0][0], TIE_CELLS[1][0]):
                tie_nets[net] = (int(start.master(cell) == TIE_CELLS[1][0]), places[cell])

        def tie_for(value, point):
            ranked = [(distance(where, point), net) for net, (level, where) in tie_nets.items()
                      if level == value and patch.loads(net) < MAX_FANOUT]
            if not ranked:
                fail(f"no tie net with a free slot for value {value}")
            net = min(ranked)[1]
            patch.extra[net] += 1
            return ("old", net)

        for cell, (master, pins) in patch.cells.items():
            for pin, key in pins.items():
                if key[0] == "tienet":
                    pins[pin] = tie_for(key[1], place[cell])

        # Replaced logic keeps its place, its inputs tied low.
        dead_ties = {}
        dead = set(dead_nets)
        for cell in removed:
            master, pins = start.cells[cell]
            for pin, net in pins.items():
                if not library.is_output(master, pin):
                    dead_ties[(cell, pin)] = tie_for(0, places[cell])[1]

    # --------------------------------------------------------------------------
    # Script
    # --------------------------------------------------------------------------

    def net_ref(key):
        if key[0] == "new":
            return f"[$block findNet {tcl_name(database_name(key[1]))}]"
        if key[1] not in net_names:
            fail(f"no database name for net {key[1]}")
        return f"[$block findNet {tcl_name(net_names[key[1]])}]"

    def inst_ref(cell):
        name = database_name(cell) if cell in patch.cells else instance_names[cell]
        return f"[$block findInst {tcl_name(name)}]"

    touched = set()
    for net in list(patch.extra) + list(patch.lost):
        if (patch.extra[net] or patch.lost[net]) and net not in dead_nets:
            touched.add(net)
    for (cell, pin), key in patch.rewire.items():
        old = start.cells[cell][1].get(pin)
        if old and old not in dead_nets:
            touched.add(old)

    lines = [f"# Generated by flow/eco_patch.py from {args.netlist} and {args.start}", "",
             "set block [ord::get_db_block]", "set db [ord::get_db]", ""]
    if spares:
        write_spare_script(lines, patch, bound, removed, diodes, dead_nets, dead_ties, touched,
                           net_ref, net_names, instance_names, start, library, changed, unchanged)
        Path(args.tcl).write_text("\n".join(lines) + "\n")
        print(f"eco_patch: start {len(start.cells)} cells, new netlist {len(new.cells)} cells")
        print(f"eco_patch: {len(changed)} changed registers, {len(unchanged)} of them with an unchanged cone")
        print(f"{'register':44s} {'cells':>6s} {'reused':>7s}")
        for register in changed:
            print(f"{register:44s} {patch.cone[register]:6d} {patch.reused[register]:7d}")
        print(f"{'spare type':20s} {'needed':>6s} {'in reach':>8s}")
        for master, count, found in spare_rows:
            print(f"{master:20s} {count:6d} {found:8d}")
        print(f"{'new cell':14s} {'spare':28s} {'from estimate, um':>17s}")
        for cell, spare in bound.items():
            print(f"{cell:14s} {spare:28s} {distance(estimate[cell], spares[spare][1]):17.1f}")
        print(f"eco_patch: {fanout_buffers} buffers on new nets over {MAX_FANOUT} loads")
        print(f"eco_patch: spares used {len(bound)}, cells disconnected {len(removed)}, "
              f"antenna diodes disconnected {len(diodes)}, nets touched {len(touched)}, "
              f"nets removed {len(dead_nets)}")
        short = [m for m, count, found in spare_rows if found < 2 * count]
        if short:
            fail(f"{len(short)} spare types are not found twice over within {args.reach:g} um of the region")
        return
    lines.append("# Cells")
    for cell, (master, _) in patch.cells.items():
        lines.append(f"odb::dbInst_create $block [$db findMaster {master}] {tcl_name(database_name(cell))}")
    lines += ["", "# Nets"]
    for net in sorted(patch.nets):
        lines.append(f"odb::dbNet_create $block {tcl_name(database_name(net))}")
    lines += ["", "# Start pins moved to new nets"]
    for (cell, pin), key in sorted(patch.rewire.items()):
        lines.append(f"[{inst_ref(cell)} findITerm {pin}] disconnect")
        lines.append(f"[{inst_ref(cell)} findITerm {pin}] connect {net_ref(key)}")
    lines += ["", "# New pins"]
    for cell, (_, pins) in patch.cells.items():
        for pin, key in pins.items():
            lines.append(f"[{inst_ref(cell)} findITerm {pin}] connect {net_ref(key)}")
    lines += ["", "# Dead cells"]
    for cell in removed + diodes:
        lines.append(f"odb::dbInst_destroy {inst_ref(cell)}")
    for net in dead_nets:
        lines.append(f"odb::dbNet_destroy {net_ref(('old', net))}")
    lines += ["", "# First places, at the mean of the connected cells"]
    for cell, (master, _) in patch.cells.items():
        width, height = library.sizes[master]
        x = round((place[cell][0] - width / 2) * dbu)
        y = round((place[cell][1] - height / 2) * dbu)
        lines.append(f"{inst_ref(cell)} setLocation {x} {y}")
        lines.append(f"{inst_ref(cell)} setPlacementStatus PLACED")
    lines += ["", "# Lists for the layout script"]
    lines.append("set eco_cells {" + " ".join(tcl_name(database_name(c)) for c in patch.cells) + "}")
    lines.append("set eco_nets {" + " ".join(tcl_name(net_names[n]) for n in sorted(touched)) + "}")
    lines.append("set eco_registers {" + " ".join(tcl_name(instance_names[start.registers[r]])
                                                for r in changed if r not in unchanged) + "}")
    Path(args.tcl).write_text("\n".join(lines) + "\n")

    # --------------------------------------------------------------------------
    # Report
    # --------------------------------------------------------------------------

    print(f"eco_patch: start {len(start.cells)} cells, new netlist {len(new.cells)} cells")
    print(f"eco_patch: {len(changed)} changed registers ({len(readers - listed)} found as readers "
          f"of new registers), {len(unchanged)} of them with an unchanged cone, {len(added)} new registers")
    print(f"{'register':44s} {'cells':>6s} {'reused':>7s}")
    for register in changed + added:
        print(f"{register:44s} {patch.cone[register]:6d} {patch.reused[register]:7d}")
    for register, name, leaf, neighbour, reset in choices:
        print(f"new register {name}: clock {leaf}, scan ahead of {neighbour}, reset {reset}")
    print(f"eco_patch: {fanout_buffers} buffers on new nets over {MAX_FANOUT} loads")
    print(f"eco_patch: cells added {len(patch.cells)}, removed {len(removed) + len(diodes)} "
          f"({len(diodes)} antenna diodes), nets touched {len(touched)}")


if __name__ == "__main__":
    main()
