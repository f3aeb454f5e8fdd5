#!/usr/bin/env python3
# ==============================================================================
# spare_reach.py - spare cells within reach of a change's region
# ==============================================================================

import argparse
import re
import sys
from collections import Counter
from pathlib import Path


class CheckError(Exception):
    pass


def needed_cells(path, masters):
    """Cell types that an ECO patch script creates, or those of the spares
    that a patch on spare cells takes."""
    lines = Path(path).read_text().splitlines()
    found = Counter()
    for line in lines:
        match = re.match(r"odb::dbInst_create \$block \[\$db findMaster (\S+)\] ", line)
        if match:
            found[match.group(1)] += 1

    # A patch on spare cells names the spares that it takes.
    if any(line.startswith("set eco_disconnected ") for line in lines):
        if found:
            raise CheckError(f"{path} creates cells and takes spares")
        listed = [line for line in lines if line.startswith("set eco_cells {")]
        if len(listed) != 1 or not listed[0].endswith("}"):
            raise CheckError(f"{path} has no single list of the spares taken")
        for name in re.findall(r"\{([^{}]*)\}", listed[0][len("set eco_cells {"):-1]):
            if name not in masters:
                raise CheckError(f"{path} takes {name}, which the layout does not hold")
            found[masters[name]] += 1

    if not found:
        raise CheckError(f"{path} creates no cell and takes no spare")
    return found


def read_layout(path, pattern):
    """Places of the region's registers and the type of every instance."""
    expression = re.compile(pattern)
    dbu = None
    places = []
    masters = {}
    for line in Path(path).read_text().splitlines():
        words = line.split("\t")
        if words[0] == "dbu":
            dbu = int(words[1])
        elif words[0] == "I" and len(words) == 8:
            name = words[1].replace("\\", "")
            masters[name] = words[2]
            if expression.search(name):
                places.append(((int(words[3]) + int(words[5])) / 2 / dbu, (int(words[4]) + int(words[6])) / 2 / dbu))
        elif words[0] not in ("I", "N"):
            raise CheckError(f"{path}: unparsed line: {line[:80]}")
    if not dbu:
        raise CheckError(f"{path} has no dbu line")
    if not places:
        raise CheckError(f"no register of {path} matches {pattern}")
    return places, masters


def spares_in_reach(path, anchors, reach):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t")[:2] != ["island", "x_um"]:
        raise CheckError(f"{path} is not a spare list")
    found = Counter()
    for line in lines[1:]:
        words = line.split("\t")
        if len(words) != 5:
            raise CheckError(f"{path}: unparsed line: {line}")
        point = (float(words[1]), float(words[2]))
        if min(abs(point[0] - x) + abs(point[1] - y) for x, y in anchors) <= reach:
            found[words[4]] += 1
    return found


def main():
    parser = argparse.ArgumentParser(description="Each cell type that a change needs, against the "
                                                 "spare cells of that type within reach of its region.")
    parser.add_argument("--patch", required=True, help="patch script of the change on the spare types")
    parser.add_argument("--spares", required=True, help="spare list of the layout")
    parser.add_argument("--places", required=True, help="instances of the layout")
    parser.add_argument("--region", required=True, help="pattern of the region's registers")
    parser.add_argument("--reach", type=float, required=True, help="um")
    parser.add_argument("--label", required=True)
    arguments = parser.parse_args()

    try:
        anchors, masters = read_layout(arguments.places, arguments.region)
        need = needed_cells(arguments.patch, masters)
        near = spares_in_reach(arguments.spares, anchors, arguments.reach)
    except (CheckError, OSError) as error:
        print(f"spare reach {arguments.label}: failed, {error}")
        return 1

    print(f"{'cell type':20s} {'needed':>6s} {'in reach':>8s}")
    short = []
    for master in sorted(need):
        flag = "" if near[master] >= 2 * need[master] else "  fewer than twice over"
        if flag:
            short.append(master)
        print(f"{master:20s} {need[master]:6d} {near[master]:8d}{flag}")
    print(f"spare reach {arguments.label}: {sum(need.values())} cells needed, {len(anchors)} registers, "
          f"reach {arguments.reach:g} um, {len(short)} types short")
    return 1 if short else 0


if __name__ == "__main__":
    sys.exit(main())
