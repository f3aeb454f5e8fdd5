#!/usr/bin/env python3
# ==============================================================================
# eco_readings.py - ECO slack readings against sign-off's
# ==============================================================================
"""Compare the ECO's own reading of its worst new or touched paths with
sign-off's reading of the same layout, endpoint by endpoint, or path for
path with the ECO's timing of sign-off's worst path into each endpoint."""

import argparse
import csv
import sys

CORNERS = {
    ("setup", "slow"): ("max", "slow_1p08V_125C"),
    ("hold", "fast"): ("min", "fast_1p32V_m40C"),
}


def fail(message):
    print(f"eco_readings: {message}", file=sys.stderr)
    sys.exit(1)


def read_readings(path):
    rows = []
    try:
        with open(path) as stream:
            reader = csv.reader(stream, delimiter="\t")
            header = next(reader, None)
            if header != ["check", "corner", "slack", "endpoint", "startpoint"]:
                fail(f"{path}: unexpected header {header}")
            for number, row in enumerate(reader, 2):
                if len(row) != 5:
                    fail(f"{path}:{number}: {len(row)} fields")
                check, corner, slack, endpoint, startpoint = row
                rows.append((check, corner, float(slack), endpoint, startpoint))
    except (OSError, ValueError) as error:
        fail(str(error))
    return rows


# Worst slack and its start point for every endpoint of one sign-off corner
def read_signoff(path, delay):
    worst = {}
    found = False
    try:
        with open(path) as stream:
            for line in stream:
                fields = line.rstrip("\n").split("\t")
                if fields[0] != "slack":
                    continue
                found = True
                if len(fields) < 7:
                    fail(f"{path}: short slack line {line.strip()}")
                if fields[1] != delay:
                    continue
                slack = float(fields[4])
                endpoint, startpoint = fields[5], fields[6]
                if endpoint not in worst or slack < worst[endpoint][0]:
                    worst[endpoint] = (slack, startpoint)
    except (OSError, ValueError) as error:
        fail(str(error))
    if not found:
        fail(f"{path}: no slack lines")
    return worst


def select(rows, check, corner, count):
    selected = [row for row in rows if row[0] == check and row[1] == corner][:count]
    if not selected:
        fail(f"no {check} readings at corner {corner}")
    return selected


def compare(arguments, rows):
    print(f"{'check':5}  {'corner':6}  {'endpoint':58}  {'eco':>8}  {'signoff':>8}  {'eco-so':>7}")
    summary = []
    for (check, corner), (delay, signoff_corner) in CORNERS.items():
        selected = select(rows, check, corner, arguments.count)
        facts = f"{arguments.signoff}/timing/{arguments.mode}/{signoff_corner}/sta.tsv"
        worst = read_signoff(facts, delay)
        differences = []
        for _, _, slack, endpoint, startpoint in selected:
            if endpoint not in worst:
                fail(f"{endpoint} has no {check} slack in {facts}")
            signoff_slack, signoff_start = worst[endpoint]
            note = "" if signoff_start == startpoint else f"  (sign-off from {signoff_start})"
            differences.append(slack - signoff_slack)
            print(f"{check:5}  {corner:6}  {endpoint:58}  {slack:+8.4f}  {signoff_slack:+8.4f}  "
                  f"{slack - signoff_slack:+7.4f}{note}")
        summary.append((check, corner, len(differences), max(differences), min(differences)))
    for check, corner, count, high, low in summary:
        print(f"{check} {corner}: {count} endpoints, ECO reading minus sign-off from {low:+.4f} to {high:+.4f} ns")


# Start and end pairs for the ECO's timing: sign-off's worst path into each
# endpoint, and the ECO's own path, which shows that the setup reads as the
# ECO did
def pairs(arguments, rows):
    found = []
    for (check, corner), (delay, signoff_corner) in CORNERS.items():
        facts = f"{arguments.signoff}/timing/{arguments.mode}/{signoff_corner}/sta.tsv"
        worst = read_signoff(facts, delay)
        for _, _, slack, endpoint, startpoint in select(rows, check, corner, arguments.count):
            if endpoint not in worst:
                fail(f"{endpoint} has no {check} slack in {facts}")
            signoff_slack, signoff_start = worst[endpoint]
            found.append((check, corner, endpoint, slack, startpoint, signoff_slack, signoff_start))
    return found


def write_paths(arguments, rows):
    seen = set()
    try:
        with open(arguments.write_paths, "w") as stream:
            stream.write("check\tcorner\tendpoint\tstartpoint\n")
            for check, corner, endpoint, _, startpoint, _, signoff_start in pairs(arguments, rows):
                for start in (signoff_start, startpoint):
                    if (check, corner, endpoint, start) not in seen:
                        seen.add((check, corner, endpoint, start))
                        stream.write(f"{check}\t{corner}\t{endpoint}\t{start}\n")
    except OSError as error:
        fail(str(error))
    print(f"{len(seen)} paths written to {arguments.write_paths}")


def read_timed(path):
    timed = {}
    try:
        with open(path) as stream:
            header = stream.readline().rstrip("\n").split("\t")
            if header != ["check", "corner", "endpoint", "startpoint", "slack"]:
                fail(f"{path}: unexpected header {header}")
            for number, line in enumerate(stream, 2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 5:
                    fail(f"{path}:{number}: {len(fields)} fields")
                if fields[4] == "none":
                    fail(f"{path}:{number}: no path from {fields[3]} to {fields[2]}")
                timed[tuple(fields[:4])] = float(fields[4])
    except (OSError, ValueError) as error:
        fail(str(error))
    return timed


# Sign-off's worst path into each endpoint against the ECO's timing of the
# same start and end pair
def compare_paths(arguments, rows):
    timed = read_timed(arguments.timed)
    guards = {"setup": arguments.setup_guard, "hold": arguments.hold_guard}
    print(f"{'check':5}  {'corner':6}  {'endpoint':58}  {'startpoint':52}  {'signoff':>8}  {'eco':>8}  {'eco-so':>7}")
    summary = {}
    for check, corner, endpoint, slack, startpoint, signoff_slack, signoff_start in pairs(arguments, rows):
        for start in (signoff_start, startpoint):
            if (check, corner, endpoint, start) not in timed:
                fail(f"{arguments.timed}: no {check} timing from {start} to {endpoint}")
        eco = timed[(check, corner, endpoint, signoff_start)]
        own = timed[(check, corner, endpoint, startpoint)]
        print(f"{check:5}  {corner:6}  {endpoint:58}  {signoff_start:52}  {signoff_slack:+8.4f}  {eco:+8.4f}  "
              f"{eco - signoff_slack:+7.4f}")
        entry = summary.setdefault((check, corner), {"differences": [], "own": []})
        entry["differences"].append(eco - signoff_slack)
        entry["own"].append(own - slack)
    status = 0
    for (check, corner), entry in summary.items():
        differences = entry["differences"]
        worst = max(abs(value) for value in differences)
        print(f"{check} {corner}: {len(differences)} paths, ECO minus sign-off from {min(differences):+.4f} "
              f"to {max(differences):+.4f} ns, worst |difference| {worst:.4f} ns")
        print(f"{check} {corner}: ECO's own paths timed again minus its readings from "
              f"{min(entry['own']):+.4f} to {max(entry['own']):+.4f} ns")
        if guards[check] is not None:
            verdict = "within" if worst <= guards[check] + 5e-7 else "outside"
            print(f"{check} {corner}: {verdict} the guard of {guards[check]:.4f} ns")
            if verdict == "outside":
                status = 1
    sys.exit(status)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("readings", help="readings.tsv written by the ECO")
    parser.add_argument("signoff", help="sign-off output folder of the same layout")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--count", type=int, default=10)
    parser.add_argument("--write-paths", metavar="FILE",
                        help="write the start and end pairs for flow/eco_paths.tcl and stop")
    parser.add_argument("--timed", metavar="FILE",
                        help="slack of those pairs by flow/eco_paths.tcl, compared path for path")
    parser.add_argument("--setup-guard", type=float, help="setup guard in ns; exit 1 beyond it")
    parser.add_argument("--hold-guard", type=float, help="hold guard in ns; exit 1 beyond it")
    arguments = parser.parse_args()

    rows = read_readings(arguments.readings)
    if arguments.write_paths:
        write_paths(arguments, rows)
    elif arguments.timed:
        compare_paths(arguments, rows)
    else:
        compare(arguments, rows)


if __name__ == "__main__":
    main()
