#!/usr/bin/env python3
# ===========================================================================
# speed_paths.py - endpoints by loop stage and interface
# ===========================================================================
import argparse
import pathlib
import re
import sys

SLACK = r"[+-]\d+\.\d{4}"
NUMBER = r"-?\d+\.\d{4}"
HEADER = re.compile(rf"^(def|spef|sdc|library|check|limit|timed|worst|listed) (\S+)$")
PATH = re.compile(rf"^path ({SLACK}) (\S+) (\S+) (\S+) ({NUMBER}) ({NUMBER}) ({NUMBER}) (\d+) "
                  rf"({NUMBER}) ({NUMBER}) ({NUMBER})$")

# Capture registers in the lane, by loop stage
LANE_STAGES = (
    (1, r"(x_q|coef_q|s1_\w+)"),
    (2, r"(high_q|low_q|s2_\w+)"),
    (3, r"(product_q|s3_\w+)"),
    (4, r"acc_q"),
    (5, r"u_update\.s5_\w+"),
    (6, r"u_update\.s6_\w+"),
    (7, r"u_update\.s7_\w+"),
    (8, r"u_update\.(g_result\[\d+\]\.result_q|s8_\w+)"),
)

# Other capture registers, by name
REGISTERS = (
    ("stage 9, VRF collection", r"^u_vrf\.collect_q"),
    ("stages 0 and 10, VRF broadcast", r"^u_vrf\.bcast_q"),
    ("VRF control", r"^u_vrf\."),
    ("SRAM read, lane banks", r"^g_lane\[\d+\]\.u_lane\.g_bank\[\d+\]\.read_q"),
    ("SRAM read, parameter and solution", r"^u_(param|solution)\.read_q"),
    ("SRAM pins", r"\.u_macro/A_\w+"),
    ("bank address, data and enables", r"^g_lane\[\d+\]\.u_lane\.g_bank\[\d+\]\.(addr_q|din_q|men_q|wen_q|ren_q)"),
    ("update resid and row select", r"^g_lane\[\d+\]\.u_lane\.u_update\.(resid_q|in_row_q|in_valid_q)"),
    ("row state", r"^g_lane\[\d+\]\.u_lane\.g_row\[\d+\]\.(bound_q|q_q|f_q|z_q|lambda_q|select_q)"),
    ("lane pass control", r"^g_lane\[\d+\]\.u_lane\.(kind_q|commit_q|last_inner_q|step_q)"),
    ("clock gate enables", r"\.u_gate_\w+\.u_cell/GATE"),
    ("sequencer u_seq", r"^u_seq\."),
    ("coefficient loader u_coef", r"^u_coef\."),
    ("parameter input u_param_in", r"^u_param_in\."),
    ("parameter bank u_param", r"^u_param\."),
    ("solution output", r"^u_(sol_out|solution)\."),
    ("register file u_regs, u_apb", r"^u_(regs|apb)\."),
    ("reset synchronizers", r"^u_reset_\w+\."),
)

# Ports by prefix, on either end of a path
PORTS = (
    ("ports s_coef_*", r"^s_coef_"),
    ("ports s_param_*", r"^s_param_"),
    ("ports m_sol_*", r"^m_sol_"),
    ("ports scan_*", r"^scan_"),
    ("ports APB", r"^(paddr|psel|penable|pwrite|pwdata|prdata|pready|pslverr)\b"),
)

RESET_PORTS = ("rst_n", "presetn")

GROUPS = ([f"stage {stage}" for stage, _ in LANE_STAGES] + [name for name, _ in REGISTERS]
          + [name for name, _ in PORTS] + ["pclk and clk crossings", "resets"])


class ReportError(Exception):
    pass


def is_port(name):
    return "/" not in name


def group_of(endpoint, startpoint, path_group):
    if path_group == "asynchronous":
        return "resets"
    if path_group == "path_delay":
        return "resets" if startpoint in RESET_PORTS else "pclk and clk crossings"
    if path_group not in ("clk", "pclk", "gated_clock"):
        raise ReportError(f"path group {path_group} of {endpoint} is not known")
    for name in (startpoint, endpoint):
        if is_port(name):
            for group, pattern in PORTS:
                if re.match(pattern, name):
                    return group
            raise ReportError(f"port {name} of {endpoint} belongs to no group")
    for stage, pattern in LANE_STAGES:
        if re.match(rf"^g_lane\[\d+\]\.u_lane\.{pattern}", endpoint):
            return f"stage {stage}"
    for group, pattern in REGISTERS:
        if re.search(pattern, endpoint):
            return group
    raise ReportError(f"endpoint {endpoint} belongs to no group")


def read_report(path):
    if not path.is_file():
        raise ReportError(f"{path} is missing")
    report = {"library": [], "paths": [], "end": False}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        header = HEADER.match(line)
        found = PATH.match(line)
        if report["end"]:
            raise ReportError(f"{path}:{number}: line after the end")
        if header:
            key, value = header.groups()
            if key == "library":
                report["library"].append(value)
            elif key in report:
                raise ReportError(f"{path}:{number}: second {key} line")
            else:
                report[key] = value
        elif found:
            fields = found.groups()
            report["paths"].append({
                "slack": float(fields[0]), "endpoint": fields[1], "startpoint": fields[2],
                "path_group": fields[3], "arrival": float(fields[4]), "cell": float(fields[5]),
                "wire": float(fields[6]), "cells": int(fields[7]), "launch": float(fields[8]),
                "capture": float(fields[9]), "external": float(fields[10])})
        elif line == "end":
            report["end"] = True
        else:
            raise ReportError(f"{path}:{number}: cannot read '{line}'")

    if not report["end"]:
        raise ReportError(f"{path} ends early")
    for key in ("def", "spef", "sdc", "check", "limit", "timed", "worst", "listed"):
        if key not in report:
            raise ReportError(f"{path} has no {key} line")
    if int(report["listed"]) != len(report["paths"]):
        raise ReportError(f"{path} lists {len(report['paths'])} paths, {report['listed']} stated")
    if int(report["timed"]) == 0:
        raise ReportError(f"{path} times no endpoint")
    endpoints = [entry["endpoint"] for entry in report["paths"]]
    if len(set(endpoints)) != len(endpoints):
        raise ReportError(f"{path} lists an endpoint twice")
    for entry in report["paths"]:
        entry["group"] = group_of(entry["endpoint"], entry["startpoint"], entry["path_group"])
    return report


def register(name):
    name = re.sub(r"/\w+$", "", name) if not is_port(name) and "u_macro" not in name else name
    return re.sub(r"\$_\w+_$", "", name)


def by_group(report, guard):
    groups = {}
    for entry in report["paths"]:
        group = groups.setdefault(entry["group"], {"count": 0, "worst": None})
        if entry["slack"] < guard:
            group["count"] += 1
        if group["worst"] is None or entry["slack"] < group["worst"]["slack"]:
            group["worst"] = entry
    return groups


def share(entry):
    total = entry["cell"] + entry["wire"]
    if total <= 0:
        return "-", "-"
    return f"{100 * entry['cell'] / total:.0f}%", f"{100 * entry['wire'] / total:.0f}%"


def table(report, beside, guard):
    groups = by_group(report, guard)
    other = by_group(beside, guard) if beside else {}
    limit = float(report["limit"])
    lines = [f"{report['check']} from {report['sdc']}, {pathlib.Path(report['library'][0]).name}, "
             f"{pathlib.Path(report['spef']).name}",
             f"timed endpoints {report['timed']}, worst {report['worst']}, listed below {limit:+.2f} ns "
             f"{report['listed']}, counted below {guard:+.2f} ns", ""]
    heading = f"{'group':<36} {'count':>5} {'worst':>8}"
    if beside:
        heading += f" {'count2':>6} {'worst2':>8}"
    heading += f" {'cell':>5} {'wire':>5} {'cells':>5}  launch -> capture of the worst"
    lines.append(heading)
    for name in GROUPS:
        group = groups.get(name)
        if not group and name not in other:
            continue
        line = f"{name:<36}"
        line += f" {group['count']:>5} {group['worst']['slack']:>+8.4f}" if group else f" {0:>5} {'none':>8}"
        if beside:
            second = other.get(name)
            line += f" {second['count']:>6} {second['worst']['slack']:>+8.4f}" if second else f" {0:>6} {'none':>8}"
        if group:
            cell, wire = share(group["worst"])
            worst = group["worst"]
            line += (f" {cell:>5} {wire:>5} {worst['cells']:>5}  "
                     f"{register(worst['startpoint'])} -> {register(worst['endpoint'])}")
        lines.append(line)
    lines.append("")
    lines.append(f"none: no endpoint of the group below {limit:+.2f} ns")
    return lines


def worst_list(report, count):
    lines = ["", f"Worst {count} endpoints:", ""]
    lines.append(f"{'slack':>8} {'arrival':>8} {'cell':>7} {'wire':>6} {'cells':>5} {'launch':>7} {'capture':>7}  "
                 "endpoint <- startpoint")
    for entry in sorted(report["paths"], key=lambda entry: entry["slack"])[:count]:
        lines.append(f"{entry['slack']:>+8.4f} {entry['arrival']:>8.4f} {entry['cell']:>7.4f} {entry['wire']:>6.4f} "
                     f"{entry['cells']:>5} {entry['launch']:>7.4f} {entry['capture']:>7.4f}  "
                     f"{entry['endpoint']} <- {entry['startpoint']}")
    return lines


def period_check(report, base, offset, guard):
    """Endpoints below the guard must be those below guard + offset at the base period."""
    now = {entry["endpoint"]: entry["slack"] for entry in report["paths"]}
    before = {entry["endpoint"]: entry["slack"] for entry in base["paths"]}
    limit = min(float(report["limit"]), float(base["limit"]) - offset)
    listed_now = {name for name, slack in now.items() if slack < limit}
    listed_before = {name for name, slack in before.items() if slack - offset < limit}
    if listed_now != listed_before:
        raise ReportError(f"{len(listed_now ^ listed_before)} endpoints below {limit:+.2f} ns differ between the "
                          f"periods, first {sorted(listed_now ^ listed_before)[0]}")
    shifts = [before[name] - now[name] for name in listed_now]
    spread = max(abs(shift - offset) for shift in shifts)
    under_now = sum(1 for slack in now.values() if slack < guard)
    under_before = sum(1 for slack in before.values() if slack < guard + offset)
    if under_now != under_before or spread > 1.05e-4:
        raise ReportError(f"the period change moves slack by {min(shifts):.4f} to {max(shifts):.4f} ns, "
                          f"not {offset:.4f}")
    return ["", f"Period check: {under_now} endpoints below {guard:+.2f} ns equal those below {guard + offset:+.2f} ns "
            f"in {base['sdc']}, each {offset:.2f} ns lower (within 0.1 ps) for all {len(listed_now)} "
            f"endpoints below {limit:+.2f} ns."]


def main():
    parser = argparse.ArgumentParser(description="Groups the endpoints of a speed path report.")
    parser.add_argument("report", type=pathlib.Path)
    parser.add_argument("--beside", type=pathlib.Path, help="report of the other library revision")
    parser.add_argument("--guard", type=float, required=True)
    parser.add_argument("--worst", type=int, default=0)
    parser.add_argument("--list", type=pathlib.Path, help="file for the endpoints below the guard")
    parser.add_argument("--period-check", nargs=2, metavar=("BASE", "OFFSET"))
    parser.add_argument("--quiet", action="store_true")
    args = parser.parse_args()

    try:
        report = read_report(args.report)
        beside = read_report(args.beside) if args.beside else None
        lines = table(report, beside, args.guard)
        if args.worst:
            lines += worst_list(report, args.worst)
        if args.period_check:
            lines += period_check(report, read_report(pathlib.Path(args.period_check[0])),
                                  float(args.period_check[1]), args.guard)
    except (ReportError, OSError) as error:
        print(f"speed_paths: {error}", file=sys.stderr)
        return 1

    if args.list:
        rows = sorted((entry for entry in report["paths"] if entry["slack"] < args.guard),
                      key=lambda entry: entry["slack"])
        args.list.write_text("".join(f"{entry['slack']:+.4f} {entry['group'].replace(' ', '_')} {entry['endpoint']} "
                                     f"{entry['startpoint']}\n" for entry in rows))
    if not args.quiet:
        print("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
