#!/usr/bin/env python3
# ==============================================================================
# frozen_except.py - frozen exceptions of an ECO configuration
# ==============================================================================
"""Rewrite the except list of a sign-off configuration's [frozen] table from
the ECO's list of changes: the new flops, which join clock leaves, and the
removed logic cells."""

import argparse
import re
import sys

FLOP_PREFIX = "sg13g2_sdf"
PER_LINE = 6


def fail(message):
    sys.exit(f"frozen_except: {message}")


def exceptions(path):
    names = []
    for line in open(path):
        words = line.rstrip("\n").split("\t")
        if len(words) != 4 or words[0] not in ("added", "removed") or words[1] not in ("logic", "fill"):
            fail(f"{path}: unparsed line: {line.strip()}")
        action, kind, master, name = words
        if kind != "logic":
            continue
        if action == "removed" or master.startswith(FLOP_PREFIX):
            names.append(name.replace("\\", ""))
    if not names:
        fail(f"{path}: no new flop and no removed cell")
    return names


def rewrite(config, names):
    text = open(config).read()
    match = re.search(r"^except = \[\n(?:    .*\n)*\]\n", text, re.MULTILINE)
    if not match:
        fail(f"{config}: no multi-line except list in [frozen]")
    quoted = [f'"{name}"' for name in names]
    lines = [", ".join(quoted[i:i + PER_LINE]) for i in range(0, len(quoted), PER_LINE)]
    body = ",\n".join(f"    {line}" for line in lines)
    return text[:match.start()] + f"except = [\n{body}\n]\n" + text[match.end():]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("config", help="sign-off configuration to rewrite")
    parser.add_argument("changes", help="the ECO's changes.txt")
    arguments = parser.parse_args()
    names = exceptions(arguments.changes)
    text = rewrite(arguments.config, names)
    open(arguments.config, "w").write(text)
    print(f"{arguments.config}: {len(names)} frozen exceptions from {arguments.changes}")


if __name__ == "__main__":
    main()
