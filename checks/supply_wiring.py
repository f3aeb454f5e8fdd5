#!/usr/bin/env python3
# ===========================================================================
# supply_wiring.py - supply special wiring of a layout against its start
# ===========================================================================
import argparse
import re
import sys
from collections import Counter

POINT = r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)"
SEGMENT = re.compile(r"^(?:\+\s+(ROUTED|FIXED|COVER)|NEW)\s+(\S+)\s+(\d+)(?:\s+\+\s+SHAPE\s+(\w+))?"
                     rf"\s+{POINT}\s+(?:{POINT}|([A-Za-z]\S*))\s*(;?)$")
NET = re.compile(r"^-\s+(\S+)((?:\s+\(\s*\S+\s+\S+\s*\))*)\s+\+\s+USE\s+(\w+)\s*(;?)$")
SHOWN = 20
STACK = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1",
         "TopVia2", "TopMetal2"]


class Error(Exception):
    pass


# ---------------------------------------------------------------------------
# DEF reading
# ---------------------------------------------------------------------------

def read_def(path):
    """Units, via definitions and the special nets' headers and shapes."""
    units = None
    vias = {}
    headers = {}
    shapes = {}
    declared = None
    section = None
    statement = []
    net = status = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            where = f"{path}:{number}"

            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    units = text
                elif re.match(r"^VIAS\s+\d+\s*;$", text):
                    section = "vias"
                elif re.match(r"^SPECIALNETS\s+\d+\s*;$", text):
                    section = "nets"
                    declared = int(text.split()[1])
                elif text.startswith("NETS ") or text == "END DESIGN":
                    break
                continue

            if section == "vias":
                if text == "END VIAS":
                    if statement:
                        raise Error(f"{where}: via definition has no closing ';'")
                    section = None
                elif text:
                    statement += text.split()
                    if statement[-1] == ";":
                        if statement[0] != "-" or len(statement) < 3:
                            raise Error(f"{where}: cannot read via definition")
                        vias[statement[1]] = " ".join(statement[2:-1])
                        statement = []
                continue

            # special nets
            if text == "END SPECIALNETS":
                if net is not None:
                    raise Error(f"{where}: net {net} has no closing ';'")
                if declared != len(headers):
                    raise Error(f"{where}: SPECIALNETS declares {declared} nets, {len(headers)} read")
                return units, vias, headers, shapes
            if text == ";" and net is not None:
                net = None
                continue
            match = NET.match(text) if net is None else None
            if match:
                net = match.group(1)
                if net in headers:
                    raise Error(f"{where}: net {net} appears twice")
                headers[net] = " ".join(match.group(2).split() + ["USE", match.group(3)])
                shapes[net] = Counter()
                status = None
                if match.group(4):
                    net = None
                continue
            match = SEGMENT.match(text) if net is not None else None
            if not match:
                raise Error(f"{where}: cannot read '{text}'")
            if match.group(1):
                status = match.group(1)
            elif status is None:
                raise Error(f"{where}: NEW before ROUTED")
            layer, width, kind = match.group(2), match.group(3), match.group(4) or "-"
            x1, y1 = match.group(5), match.group(6)
            if "*" in (x1, y1):
                raise Error(f"{where}: '*' in the first point")
            if match.group(9):
                shape = (status, "via", match.group(9), layer, width, kind, x1, y1)
            else:
                x2 = x1 if match.group(7) == "*" else match.group(7)
                y2 = y1 if match.group(8) == "*" else match.group(8)
                shape = (status, "wire", layer, width, kind, x1, y1, x2, y2)
            shapes[net][shape] += 1
            if match.group(10):
                net = None

    ending = {None: "SPECIALNETS section", "vias": "END VIAS", "nets": "END SPECIALNETS"}
    raise Error(f"{path}: no {ending[section]}")


def layer_of(shape, vias):
    """Wire layer, or a via's cut layer from its definition."""
    if shape[1] == "wire":
        return shape[2]
    layers = re.search(r"\+\s*LAYERS\s+\S+\s+(\S+)\s+\S+", vias.get(shape[2], ""))
    return layers.group(1) if layers else shape[2]


def describe(net, shape):
    if shape[1] == "via":
        status, _, name, layer, _, kind, x, y = shape
        return f"{net} {status} {layer} {kind} ( {x} {y} ) {name}"
    status, _, layer, width, kind, x1, y1, x2, y2 = shape
    return f"{net} {status} {layer} {width} {kind} ( {x1} {y1} ) ( {x2} {y2} )"


# ---------------------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Compare the supply nets' special wiring of a DEF with its start.")
    parser.add_argument("final", help="DEF of the revision")
    parser.add_argument("start", help="DEF of the start database")
    parser.add_argument("--net", action="append", dest="nets", help="supply net that both must hold (default VDD, VSS)")
    args = parser.parse_args()
    required = args.nets or ["VDD", "VSS"]

    try:
        final_units, final_vias, final_headers, final_shapes = read_def(args.final)
        start_units, start_vias, start_headers, start_shapes = read_def(args.start)
    except (Error, OSError, UnicodeDecodeError) as error:
        sys.exit(f"supply wiring: {error}")

    for path, headers in ((args.final, final_headers), (args.start, start_headers)):
        missing = [net for net in required if net not in headers]
        if missing:
            sys.exit(f"supply wiring: {path}: no special net {' '.join(missing)}")

    differences = []
    if final_units != start_units:
        differences.append(f"units: {final_units} against {start_units}")

    nets = sorted(set(final_headers) | set(start_headers))
    used_vias = set()
    per_layer = Counter()
    for net in nets:
        if final_headers.get(net) != start_headers.get(net):
            differences.append(f"{net} header: {final_headers.get(net)} against {start_headers.get(net)}")
        final = final_shapes.get(net, Counter())
        start = start_shapes.get(net, Counter())
        for shape in sorted(start - final):
            differences.append(f"removed {describe(net, shape)}")
        for shape in sorted(final - start):
            differences.append(f"added   {describe(net, shape)}")
        for shape, count in start.items():
            per_layer[layer_of(shape, start_vias)] += count
        used_vias |= {shape[2] for shape in list(final) + list(start) if shape[1] == "via"}

    for name in sorted(used_vias):
        if final_vias.get(name) != start_vias.get(name):
            differences.append(f"via definition {name}: {final_vias.get(name)} against {start_vias.get(name)}")

    for line in differences[:SHOWN]:
        print(line)
    if len(differences) > SHOWN:
        print(f"... {len(differences) - SHOWN} more")

    layers = sorted(per_layer, key=lambda name: (STACK.index(name) if name in STACK else len(STACK), name))
    figures = ", ".join(f"{name} {per_layer[name]}" for name in layers)
    print(f"supply wiring: nets {' '.join(nets)}, {sum(per_layer.values())} start shapes compared "
          f"({figures}), {len(differences)} differ")
    sys.exit(1 if differences else 0)


if __name__ == "__main__":
    main()
