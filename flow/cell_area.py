#!/usr/bin/env python3
# ==============================================================================
# cell_area.py - cell count and area of a netlist
# ==============================================================================

import argparse
import collections
import re
import sys
from pathlib import Path

SCAN_TWIN = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}


def liberty_areas(path):
    areas = {}
    cell = None
    for line in Path(path).read_text().splitlines():
        found = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
        if found:
            cell = found.group(1)
            continue
        found = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
        if found and cell and cell not in areas:
            areas[cell] = float(found.group(1))
    return areas


def lef_sizes(path):
    sizes = {}
    macro = None
    for line in Path(path).read_text().splitlines():
        found = re.match(r"\s*MACRO\s+(\S+)", line)
        if found:
            macro = found.group(1)
            continue
        found = re.match(r"\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", line)
        if found and macro:
            sizes[macro] = float(found.group(1)) * float(found.group(2))
    return sizes


def instances(netlist):
    text = Path(netlist).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
    skip = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}
    return [(m.group(1), m.group(2)) for m in pattern.finditer(text) if m.group(1) not in skip]


def main():
    parser = argparse.ArgumentParser(description="Cell count and area of a netlist")
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    areas = {}
    for path in args.liberty:
        areas.update({k: v for k, v in liberty_areas(path).items() if k not in areas})
    macro_sizes = {}
    for path in args.lef:
        macro_sizes.update(lef_sizes(path))

    counts = collections.Counter(master for master, _ in instances(args.netlist))
    missing = [m for m in counts if m not in areas and m not in macro_sizes]
    if missing:
        sys.exit(f"no area for {', '.join(sorted(missing))}")

    macros = {m: n for m, n in counts.items() if m in macro_sizes}
    cells = {m: n for m, n in counts.items() if m not in macro_sizes}
    buffers = {m: n for m, n in cells.items() if re.match(r"sg13g2_buf_\d+$", m)}
    flops = {m: n for m, n in cells.items() if m in SCAN_TWIN}

    def area(group):
        return sum(areas.get(m, macro_sizes.get(m, 0.0)) * n for m, n in group.items())

    scan_growth = sum((areas[SCAN_TWIN[m]] - areas[m]) * n for m, n in flops.items())
    rows = [
        ("cells", sum(cells.values()), area(cells)),
        ("buffers", sum(buffers.values()), area(buffers)),
        ("cells_without_buffers", sum(cells.values()) - sum(buffers.values()), area(cells) - area(buffers)),
        ("flops", sum(flops.values()), area(flops)),
        ("scan_growth", sum(flops.values()), scan_growth),
        ("cells_with_scan", sum(cells.values()), area(cells) + scan_growth),
        ("macros", sum(macros.values()), area(macros)),
    ]
    lines = [f"# {'figure':<24} {'count':>8} {'area_um2':>14}"]
    lines += [f"{name:<26} {count:>8} {value:>14.1f}" for name, count, value in rows]
    Path(args.output).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
