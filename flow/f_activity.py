#!/usr/bin/env python3
# ==============================================================================
# f_activity.py - signal and clock gate activity from SAIF
# ==============================================================================

import argparse
import re
import sys

GATE_PINS = {"GCLK", "GATE", "CLK", "SCE"}
NET_LINE = re.compile(r"^\((\S+)((?:\s*\(\w+ \d+\))+)\)$")
FIELD = re.compile(r"\((\w+) (\d+)\)")
TIMESCALE = re.compile(r"^\(TIMESCALE (\d+) ?(s|ms|us|ns|ps|fs)\)$")
UNIT_NS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}


def parse_saif(path):
    duration = None
    unit_ns = None
    scope = []
    nets = {}
    in_net = False
    with open(path) as saif:
        for raw in saif:
            line = raw.strip()
            if not line or line.startswith("//"):
                continue
            if line.startswith("(TIMESCALE"):
                match = TIMESCALE.match(line)
                if not match:
                    sys.exit(f"f_activity: unread SAIF line: {line}")
                unit_ns = int(match.group(1)) * UNIT_NS[match.group(2)]
            elif line.startswith("(DURATION"):
                duration = int(line.split()[1].rstrip(")"))
            elif line.startswith("(INSTANCE"):
                scope.append(line.split()[1])
            elif line == "(NET":
                in_net = True
            elif line == ")":
                if in_net:
                    in_net = False
                elif scope:
                    scope.pop()
            elif in_net:
                match = NET_LINE.match(line)
                if not match:
                    sys.exit(f"f_activity: unread SAIF line: {line}")
                name = match.group(1).replace("\\", "")
                fields = {key: int(value) for key, value in FIELD.findall(match.group(2))}
                nets[(tuple(scope), name)] = fields
            elif line.startswith("(") and not line.startswith(("(SAIF", "(DIRECTION", "(PROGRAM", "(DIVIDER",
                                                               "(TIMESCALE", "(DESIGN", "(DATE", "(VENDOR",
                                                               "(VERSION")):
                sys.exit(f"f_activity: unread SAIF line: {line}")
    if duration is None or unit_ns is None:
        sys.exit("f_activity: no DURATION or TIMESCALE in the SAIF file")
    return duration, unit_ns, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("saif")
    parser.add_argument("--scope", required=True, help="instance path of the design, joined by /")
    parser.add_argument("--cycles", type=int, required=True, help="clk cycles in the window")
    parser.add_argument("--period", type=float, required=True, help="clk period in ns")
    parser.add_argument("--window", required=True, help="description of the window")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    duration, unit_ns, nets = parse_saif(args.saif)

    # The window must be the cycles that the bench counted.
    window_ns = args.cycles * args.period
    if abs(duration * unit_ns - window_ns) > 0.01 * window_ns:
        sys.exit(f"f_activity: the SAIF file covers {duration * unit_ns:.1f} ns, "
                 f"not {args.cycles} cycles of {args.period} ns")
    root = tuple(args.scope.split("/"))

    # Signal bits below the design, by flat name
    bits = {}
    gates = {}
    for (scope, name), fields in nets.items():
        if scope[:len(root)] != root:
            continue
        path = ".".join(scope[len(root):] + (name,))
        high = fields.get("T1", 0) / duration if duration else 0.0
        bits[path] = (fields.get("TC", 0), high)
        if name == "GCLK":
            gates[".".join(scope[len(root):])] = scope
    if not bits:
        sys.exit(f"f_activity: nothing under {args.scope} in {args.saif}")

    # A clock gate passes one pulse for each cycle whose edge finds its latch
    # open. The SAIF count also holds the first value, so half is rounded down.
    rows = []
    for instance, scope in sorted(gates.items()):
        pins = {name for (other, name) in nets if other == scope}
        if not GATE_PINS <= pins:
            continue
        pulses = nets[(scope, "GCLK")]["TC"] // 2
        if pulses > args.cycles:
            sys.exit(f"f_activity: {instance} passes {pulses} pulses in {args.cycles} cycles")
        enable = nets[(scope, "GATE")].get("T1", 0) / duration
        rows.append((instance, pulses, pulses / args.cycles, enable))
    if not rows:
        sys.exit("f_activity: no clock gate in the SAIF file")

    # Table
    with open(args.output, "w") as table:
        table.write(f"# window {args.window}\n")
        table.write(f"cycles {args.cycles}\n")
        table.write(f"period_ns {args.period}\n")
        table.write(f"duration_ns {duration * unit_ns:.1f}\n")
        table.write("# gate instance, cycles passed, share of cycles passed, share of time GATE is high\n")
        for instance, pulses, share, enable in rows:
            table.write(f"gate {instance} {pulses} {share:.6f} {enable:.6f}\n")
        table.write("# bit, toggles, share of time high\n")
        for path in sorted(bits):
            toggles, high = bits[path]
            table.write(f"bit {path} {toggles} {high:.6f}\n")

    print(f"f_activity: {len(bits)} bits and {len(rows)} clock gates over {args.cycles} cycles, "
          f"written to {args.output}")


if __name__ == "__main__":
    main()
