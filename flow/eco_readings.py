#!/usr/bin/env python3
# ==============================================================================
# eco_readings.py - ECO slack readings against sign-off's
# ==============================================================================
"""Compare the ECO's own reading of its worst new or touched paths with
sign-off's reading of the same layout, endpoint by endpoint."""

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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("readings", help="readings.tsv written by the ECO")
    parser.add_argument("signoff", help="sign-off output folder of the same layout")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--count", type=int, default=10)
    arguments = parser.parse_args()

    rows = read_readings(arguments.readings)
    print(f"{'check':5}  {'corner':6}  {'endpoint':58}  {'eco':>8}  {'signoff':>8}  {'eco-so':>7}")
    summary = []
    for (check, corner), (delay, signoff_corner) in CORNERS.items():
        selected = [row for row in rows if row[0] == check and row[1] == corner][:arguments.count]
        if not selected:
            fail(f"no {check} readings at corner {corner}")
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


if __name__ == "__main__":
    main()
