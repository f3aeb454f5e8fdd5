#!/usr/bin/env python3
# ==============================================================================
# instance_counts.py - placed instances of final DEFs by class
# ==============================================================================
"""Count the placed instances of each final DEF by class, beside the
synthesized cell count that sign-off recorded for the same configuration."""

import argparse
import csv
import re
import sys

CLASSES = ("function", "spare", "spare_tie", "tie", "physical", "macro")

# LEF classes of cells that carry no logic
PHYSICAL = {("CORE", "SPACER"), ("CORE", "ANTENNACELL"), ("CORE", "WELLTAP"),
            ("ENDCAP", "PRE"), ("ENDCAP", "POST")}
LOGIC = {("CORE", ""), ("CORE", "TIEHIGH"), ("CORE", "TIELOW")}

SPARE_PREFIX = "spare_"


class Error(Exception):
    pass


def read_lef_classes(paths):
    classes = {}
    for path in paths:
        macro = None
        try:
            with open(path) as stream:
                for line in stream:
                    words = line.replace(";", " ").split()
                    if not words:
                        continue
                    if words[0] == "MACRO":
                        macro = words[1]
                    elif words[0] == "CLASS" and macro is not None:
                        classes[macro] = (words[1], words[2] if len(words) > 2 else "")
                    elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                        macro = None
        except OSError as error:
            raise Error(str(error))
    if not classes:
        raise Error("no macro classes in the LEF files")
    return classes


def classify(name, master, lef_classes, tie_cells):
    if master not in lef_classes:
        raise Error(f"instance {name}: master {master} is in no LEF file")
    kind = lef_classes[master]
    if kind[0] == "BLOCK":
        return "macro"
    if kind in PHYSICAL:
        return "physical"
    if kind not in LOGIC:
        raise Error(f"instance {name}: master {master} has the unknown class {' '.join(kind)}")
    tie = master in tie_cells or kind[1] in ("TIEHIGH", "TIELOW")
    if name.startswith(SPARE_PREFIX):
        return "spare_tie" if tie else "spare"
    return "tie" if tie else "function"


# Component statements end at a semicolon and may span lines.
def count_def(path, lef_classes, tie_cells):
    counts = dict.fromkeys(CLASSES, 0)
    unplaced = 0
    declared = None
    seen = 0
    statement = []
    inside = False
    try:
        with open(path) as stream:
            for line in stream:
                text = line.strip()
                if not inside:
                    match = re.match(r"COMPONENTS\s+(\d+)\s*;", text)
                    if match:
                        declared = int(match.group(1))
                        inside = True
                    continue
                if text.startswith("END COMPONENTS"):
                    inside = False
                    break
                if not text:
                    continue
                statement.append(text)
                if not text.endswith(";"):
                    continue
                words = " ".join(statement).split()
                statement = []
                if len(words) < 3 or words[0] != "-":
                    raise Error(f"{path}: unparsed component statement {' '.join(words)[:120]}")
                seen += 1
                name, master = words[1].replace("\\", ""), words[2]
                if not any(status in words for status in ("PLACED", "FIXED", "COVER")):
                    unplaced += 1
                    continue
                counts[classify(name, master, lef_classes, tie_cells)] += 1
    except (OSError, UnicodeDecodeError) as error:
        raise Error(str(error))
    if declared is None:
        raise Error(f"{path}: no COMPONENTS section")
    if inside or statement:
        raise Error(f"{path}: COMPONENTS section not closed")
    if seen != declared:
        raise Error(f"{path}: {seen} components read, {declared} declared")
    return counts, unplaced


def read_record(path):
    figures = {}
    try:
        with open(path, newline="") as stream:
            for row in csv.DictReader(stream):
                if row.get("figure") == "synth_cells":
                    figures[row["name"]] = int(row["value"])
    except (OSError, KeyError, ValueError) as error:
        raise Error(f"{path}: {error}")
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("defs", nargs="+", metavar="NAME=DEF",
                        help="configuration name as in the record, and its final DEF")
    parser.add_argument("--lef", action="append", required=True, help="LEF file, once a file")
    parser.add_argument("--record", required=True, help="sign-off record with synth_cells rows")
    parser.add_argument("--tie-cells", default="sg13g2_tielo sg13g2_tiehi",
                        help="tie cell masters that the LEF gives as plain CORE")
    arguments = parser.parse_args()

    try:
        lef_classes = read_lef_classes(arguments.lef)
        record = read_record(arguments.record)
        tie_cells = set(arguments.tie_cells.split())
        print(f"{'name':11} {'synthesized':>11} {'function':>9} {'spare':>6} {'spare tie':>9} {'tie':>6} "
              f"{'physical':>9} {'macro':>6} {'unplaced':>8}")
        for entry in arguments.defs:
            name, separator, path = entry.partition("=")
            if not separator or not name or not path:
                raise Error(f"argument {entry} is not NAME=DEF")
            if name not in record:
                raise Error(f"{arguments.record} has no synth_cells row for {name}")
            counts, unplaced = count_def(path, lef_classes, tie_cells)
            print(f"{name:11} {record[name]:11d} {counts['function']:9d} {counts['spare']:6d} "
                  f"{counts['spare_tie']:9d} {counts['tie']:6d} {counts['physical']:9d} "
                  f"{counts['macro']:6d} {unplaced:8d}")
    except Error as error:
        print(f"instance_counts: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
