#!/usr/bin/env python3
# ==============================================================================
# port_distance.py - first cells beside their signal pins
# ==============================================================================
"""Measure, in a final DEF, how far the cells on each signal port's net stand
from the port's pin. Every cell on the net of an input port counts as a load,
and on the net of an output port the driver is named. Distances are Manhattan,
from the centre of the pin's shape to the centre of the cell's outline. The
check fails when any cell on a port net lies beyond the limit."""

import argparse
import re
import statistics
import sys

from deflib import Def, Lef

# Interfaces of the block by port name, in the order of the report
INTERFACES = (
    ("coefficient stream", r"^s_coef_"),
    ("parameter stream", r"^s_param_"),
    ("solution stream", r"^m_sol_"),
    ("APB", r"^p[a-z]+(\[|$)"),
    ("scan", r"^scan_"),
    ("reset", r"^rst_n$"),
)


class CheckError(Exception):
    pass


def centre(record, lef, name):
    if record["placed"] is None:
        raise CheckError(f"cell {name} is not placed")
    if record["master"] not in lef.size:
        raise CheckError(f"cell {name}: master {record['master']} is in no LEF file")
    width, height = lef.size[record["master"]]
    if record["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = record["placed"]
    return x + width / 2, y + height / 2


def interface(port):
    for label, pattern in INTERFACES:
        if re.search(pattern, port):
            return label
    return "other"


def bus(port):
    return re.sub(r"\[\d+\]$", "", port)


def port_order(port):
    bit = re.search(r"\[(\d+)\]$", port)
    return bus(port), int(bit.group(1)) if bit else -1


def measure(layout, lef, skipped):
    """One row a signal port: port, direction, cells on its net, the first
    cell (nearest load or the driver) and the farthest cell with distances."""
    nets = {}
    for net, connections in layout.nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                nets[pin] = net

    for port in skipped:
        if port not in layout.pins:
            raise CheckError(f"skipped port {port} is not in the DEF")

    rows = []
    for port, record in sorted(layout.pins.items(), key=lambda item: port_order(item[0])):
        if record["use"] in ("POWER", "GROUND") or port in skipped:
            continue
        if record["direction"] not in ("INPUT", "OUTPUT"):
            raise CheckError(f"port {port} has direction {record['direction']}")
        if record["centre"] is None:
            raise CheckError(f"port {port} has no placed shape")
        if port not in nets:
            raise CheckError(f"port {port} is on no net")
        cells = [(inst, pin) for inst, pin in layout.nets[nets[port]] if inst != "PIN"]
        if not cells:
            raise CheckError(f"net {nets[port]} of port {port} reaches no cell")

        px, py = record["centre"]
        distances = []
        driver = None
        for inst, pin in cells:
            if inst not in layout.components:
                raise CheckError(f"net {nets[port]} names the unknown cell {inst}")
            component = layout.components[inst]
            x, y = centre(component, lef, inst)
            distances.append((abs(x - px) + abs(y - py), inst))
            if pin in lef.outputs.get(component["master"], ()):
                driver = (distances[-1][0], inst)

        if record["direction"] == "OUTPUT":
            if driver is None:
                raise CheckError(f"output port {port} has no driver on net {nets[port]}")
            first = driver
        else:
            if driver is not None:
                raise CheckError(f"input port {port} is driven by {driver[1]} as well")
            first = min(distances)
        rows.append((port, record["direction"], len(cells), first, max(distances)))
    if not rows:
        raise CheckError("no signal port found")
    return rows


def summary(label, rows):
    first = [row[3][0] for row in rows]
    farthest = [row[4][0] for row in rows]
    return (f"{label:<24} {len(rows):>5} {statistics.median(first):>9.1f} {max(first):>9.1f}"
            f" {statistics.median(farthest):>9.1f} {max(farthest):>9.1f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--skip", action="append", default=[], metavar="PORT",
                        help="a port left out, such as a clock that the tree owns")
    parser.add_argument("--limit", type=float, default=50.0, help="largest distance in um")
    args = parser.parse_args()

    try:
        lef = Lef(args.lef)
        if not lef.size:
            raise CheckError("no cell sizes in the LEF files")
        layout = Def(args.def_file)
        rows = measure(layout, lef, set(args.skip))
    except (CheckError, OSError, ValueError, IndexError) as error:
        print(f"port distance: error: {error}")
        return 1

    print(f"{args.def_file}: pin centre to cell centre, Manhattan, um")
    print()
    print(f"{'port':<22} {'dir':<6} {'cells':>5}  {'first cell':<36} {'um':>7}  {'farthest cell':<36} {'um':>7}")
    for port, direction, count, first, farthest in rows:
        flag = "  over" if farthest[0] > args.limit else ""
        print(f"{port:<22} {direction:<6} {count:>5}  {first[1][:36]:<36} {first[0]:>7.1f}"
              f"  {farthest[1][:36]:<36} {farthest[0]:>7.1f}{flag}")

    heading = f"{'':<24} {'ports':>5} {'first':>9} {'first':>9} {'farthest':>9} {'farthest':>9}"
    columns = f"{'':<24} {'':>5} {'median':>9} {'max':>9} {'median':>9} {'max':>9}"
    print()
    print(heading)
    print(columns)
    for label in [label for label, _ in INTERFACES] + ["other"]:
        if not any(interface(row[0]) == label for row in rows):
            continue
        print(summary(label, [row for row in rows if interface(row[0]) == label]))
    print()
    print(heading)
    print(columns)
    for name in dict.fromkeys(bus(row[0]) for row in rows):
        print(summary(name, [row for row in rows if bus(row[0]) == name]))

    over = [row for row in rows if row[4][0] > args.limit]
    print()
    print(f"port distance: {len(rows)} ports, {len(over)} with a cell beyond {args.limit:g} um, "
          f"{'passed' if not over else 'failed'}")
    return 1 if over else 0


if __name__ == "__main__":
    sys.exit(main())
