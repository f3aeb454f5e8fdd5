#!/usr/bin/env python3
# ==============================================================================
# spef_compare.py - hand-off SPEF against sign-off's, net by net
# ==============================================================================

import argparse
import math
import sys
from collections import defaultdict
from itertools import chain

TOLERANCE = 1e-5
SHOWN = 20

C_UNITS = {"PF": 1.0, "FF": 1e-3}
R_UNITS = {"OHM": 1.0, "KOHM": 1e3}

# Header lines that must read the same in both files
SAME_HEADER = ("*DESIGN", "*DESIGN_FLOW", "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*L_UNIT")
FREE_HEADER = ("*SPEF", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION")


class Error(Exception):
    pass


class Net:
    __slots__ = ("total", "conn", "caps", "res", "line")

    def __init__(self, total, line):
        self.total = total
        self.conn = set()
        self.caps = defaultdict(list)
        self.res = defaultdict(list)
        self.line = line


# ------------------------------------------------------------------------------
# Reader
# ------------------------------------------------------------------------------

class Spef:
    """One SPEF with every name resolved and every value in PF or ohms."""

    def __init__(self, path):
        self.path = path
        self.header = {}
        self.names = {}
        self.ports = set()
        self.nets = {}
        self.c_scale = None
        self.r_scale = None
        self.delimiter = ":"
        try:
            handle = open(path)
        except OSError as error:
            raise Error(f"{path}: cannot read ({error.strerror})")
        with handle:
            self._read(handle)
        if not self.nets:
            raise Error(f"{path}: no nets")

    def fail(self, number, line, why):
        raise Error(f"{self.path}:{number}: {why}: {line.strip()!r}")

    def node(self, token, number, line):
        if not token.startswith("*"):
            return token
        index, mark, rest = token[1:].partition(self.delimiter)
        name = self.names.get(index)
        if name is None:
            self.fail(number, line, f"*{index} is not in the name map")
        return name + mark + rest

    def unit(self, words, units, number, line):
        if len(words) != 3 or words[2] not in units:
            self.fail(number, line, "unknown unit")
        try:
            return float(words[1]) * units[words[2]]
        except ValueError:
            self.fail(number, line, "unknown unit")

    def _read(self, handle):
        section = "header"
        net = None
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            key = words[0]

            # Nets
            if key == "*D_NET":
                if self.c_scale is None or self.r_scale is None:
                    self.fail(number, line, "net ahead of the C and R unit lines")
                if len(words) != 3:
                    self.fail(number, line, "unparsed net line")
                name = self.node(words[1], number, line)
                if name in self.nets:
                    self.fail(number, line, f"net {name} given twice")
                net = Net(self.value(words[2], number, line) * self.c_scale, number)
                self.nets[name] = net
                section = "net"
            elif key in ("*CONN", "*CAP", "*RES"):
                if net is None:
                    self.fail(number, line, f"{key} outside a net")
                section = key
            elif key == "*END":
                if net is None:
                    self.fail(number, line, "*END outside a net")
                net = None
                section = "between"
            elif section == "*CONN":
                self.connection(net, words, number, line)
            elif section == "*CAP":
                self.capacitance(net, words, number, line)
            elif section == "*RES":
                if len(words) != 4:
                    self.fail(number, line, "unparsed resistance")
                pair = tuple(sorted((self.node(words[1], number, line), self.node(words[2], number, line))))
                net.res[pair].append(self.value(words[3], number, line) * self.r_scale)

            # Header, name map and ports
            elif section in ("net", "between"):
                self.fail(number, line, "unparsed line between nets")
            elif key == "*NAME_MAP":
                section = "map"
            elif key == "*PORTS":
                section = "ports"
            elif key == "*C_UNIT":
                self.header[key] = " ".join(words[1:])
                self.c_scale = self.unit(words, C_UNITS, number, line)
            elif key == "*R_UNIT":
                self.header[key] = " ".join(words[1:])
                self.r_scale = self.unit(words, R_UNITS, number, line)
            elif key in SAME_HEADER or key in FREE_HEADER:
                if section != "header":
                    self.fail(number, line, "header line after the name map")
                self.header[key] = " ".join(words[1:])
                if key == "*DELIMITER":
                    self.delimiter = words[1]
            elif section == "map":
                if len(words) != 2 or not key.startswith("*") or not key[1:].isdigit():
                    self.fail(number, line, "unparsed name map line")
                self.names[key[1:]] = words[1]
            elif section == "ports":
                if len(words) != 2 or words[1] not in ("I", "O", "B"):
                    self.fail(number, line, "unparsed port")
                self.ports.add((self.node(key, number, line), words[1]))
            else:
                self.fail(number, line, "unparsed header line")
        if net is not None:
            raise Error(f"{self.path}: net from line {net.line} has no *END")
        for key in SAME_HEADER + ("*C_UNIT", "*R_UNIT"):
            if key not in self.header:
                raise Error(f"{self.path}: no {key} line")

    def value(self, text, number, line):
        try:
            value = float(text)
        except ValueError:
            self.fail(number, line, "unparsed value")
        if not math.isfinite(value):
            self.fail(number, line, "value not finite")
        return value

    def connection(self, net, words, number, line):
        if words[0] not in ("*P", "*I") or len(words) < 3 or words[2] not in ("I", "O", "B"):
            self.fail(number, line, "unparsed connection")
        cell = ""
        rest = words[3:]
        while rest:
            if rest[0] == "*D" and len(rest) >= 2:
                cell = rest[1]
                rest = rest[2:]
            elif rest[0] == "*C" and len(rest) >= 3:
                rest = rest[3:]
            else:
                self.fail(number, line, "unparsed connection")
        net.conn.add((words[0], self.node(words[1], number, line), words[2], cell))

    def capacitance(self, net, words, number, line):
        if len(words) == 3:
            key = (self.node(words[1], number, line),)
        elif len(words) == 4:
            key = tuple(sorted((self.node(words[1], number, line), self.node(words[2], number, line))))
        else:
            self.fail(number, line, "unparsed capacitance")
        net.caps[key].append(self.value(words[-1], number, line) * self.c_scale)


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

def difference(first, second):
    if first == second:
        return 0.0
    return abs(first - second) / max(abs(first), abs(second))


class Comparison:
    def __init__(self):
        self.failures = []
        self.values = 0
        self.worst = 0.0
        self.worst_at = "-"

    def fail(self, text):
        self.failures.append(text)

    def value(self, where, first, second):
        self.values += 1
        relative = difference(first, second)
        if relative > self.worst:
            self.worst = relative
            self.worst_at = where
        if relative > TOLERANCE:
            self.fail(f"{where}: {first:.6g} against {second:.6g} (relative {relative:.2e})")

    def values_by_key(self, where, kind, first, second):
        for key in sorted(first.keys() | second.keys()):
            label = f"{where} {kind} {' '.join(key)}"
            ours, theirs = first.get(key, []), second.get(key, [])
            if len(ours) != len(theirs):
                self.fail(f"{label}: {len(ours)} values against {len(theirs)}")
                continue
            for a, b in zip(sorted(ours), sorted(theirs)):
                self.value(label, a, b)

    def net(self, name, ours, theirs):
        self.value(f"{name} total capacitance", ours.total, theirs.total)
        self.value(f"{name} sum of capacitances", math.fsum(chain(*ours.caps.values())),
                   math.fsum(chain(*theirs.caps.values())))
        self.value(f"{name} sum of resistances", math.fsum(chain(*ours.res.values())),
                   math.fsum(chain(*theirs.res.values())))
        if ours.conn != theirs.conn:
            self.fail(f"{name}: connections differ: {sorted(ours.conn ^ theirs.conn)[:4]}")
        self.values_by_key(name, "C", ours.caps, theirs.caps)
        self.values_by_key(name, "R", ours.res, theirs.res)


def compare(ours, theirs, plain):
    result = Comparison()

    # Units and header
    if plain:
        for key, unit in (("*C_UNIT", "1 PF"), ("*R_UNIT", "1 OHM")):
            if ours.header[key] != unit:
                result.fail(f"{ours.path}: {key} {ours.header[key]}, not {unit}")
    for key in SAME_HEADER:
        if ours.header[key] != theirs.header[key]:
            result.fail(f"{key} differs: {ours.header[key]} against {theirs.header[key]}")
    if ours.ports != theirs.ports:
        result.fail(f"ports differ: {sorted(ours.ports ^ theirs.ports)[:4]}")

    # Nets
    missing = sorted(theirs.nets.keys() - ours.nets.keys())
    extra = sorted(ours.nets.keys() - theirs.nets.keys())
    for name in missing:
        result.fail(f"net {name} missing from {ours.path}")
    for name in extra:
        result.fail(f"net {name} not in {theirs.path}")
    common = sorted(ours.nets.keys() & theirs.nets.keys())
    for name in common:
        result.net(name, ours.nets[name], theirs.nets[name])
    return result, len(common)


def main():
    parser = argparse.ArgumentParser(description="Compare a SPEF with sign-off's extraction of the same layout.")
    parser.add_argument("handoff", help="SPEF to check")
    parser.add_argument("signoff", help="sign-off's SPEF of the same corner")
    parser.add_argument("--plain-unit", action="store_true",
                        help="require *C_UNIT 1 PF and *R_UNIT 1 OHM in the SPEF to check")
    args = parser.parse_args()

    try:
        ours = Spef(args.handoff)
        theirs = Spef(args.signoff)
    except Error as error:
        print(f"spef_compare: {error}")
        print(f"spef_compare: {args.handoff}: FAILED, not compared")
        return 1

    result, count = compare(ours, theirs, args.plain_unit)
    for text in result.failures[:SHOWN]:
        print(f"  {text}")
    if len(result.failures) > SHOWN:
        print(f"  ... and {len(result.failures) - SHOWN} more")
    verdict = "passed" if not result.failures else f"FAILED, {len(result.failures)} differences"
    print(f"spef_compare: {args.handoff} (C_UNIT {ours.header['*C_UNIT']}) against {args.signoff} "
          f"(C_UNIT {theirs.header['*C_UNIT']}): {count} nets, {result.values} values, "
          f"worst relative difference {result.worst:.2e} ({result.worst_at}), tolerance {TOLERANCE:g}: {verdict}")
    return 1 if result.failures else 0


if __name__ == "__main__":
    sys.exit(main())
