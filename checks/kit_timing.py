#!/usr/bin/env python3
# ===========================================================================
# kit_timing.py - summary of a layout timed under two cell libraries
# ===========================================================================
import argparse
import pathlib
import re
import sys

MODES = ("func", "shift")
CORNERS = {"slow": ("slow_1p08V_125C", "max"), "fast": ("fast_1p32V_m40C", "min")}
LIBRARIES = ("0.1.4", "0.1.3")
CHECKS = ("setup", "hold")
ENDPOINTS = 5

SLACK = r"([+-]\d+\.\d{4})"
LINE = re.compile(r"^(?:(def|spef|sdc|library) (\S+)"
                  rf"|worst (setup|hold) {SLACK}"
                  rf"|(setup|hold) {SLACK} (\S+) (\S+)"
                  r"|(end))$")
REVISION = re.compile(r'^\s*revision\s*:\s*"\$Revision: (\S+) \$"\s*;', re.MULTILINE)


class ReportError(Exception):
    pass


def cell_library_revision(path):
    text = pathlib.Path(path).read_text(errors="replace")[:20000]
    found = REVISION.search(text)
    if not found:
        raise ReportError(f"{path} states no revision")
    return found.group(1)


def read_report(path, mode, corner, library, constraints):
    if not path.is_file():
        raise ReportError(f"{path} is missing")
    run = {"files": {}, "libraries": [], "worst": {}, "rows": {check: [] for check in CHECKS}, "end": False}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        found = LINE.match(line)
        if not found or run["end"]:
            raise ReportError(f"{path}:{number}: cannot read '{line}'")
        kind, name, worst_check, worst, row_check, slack, endpoint, startpoint, end = found.groups()
        if kind == "library":
            run["libraries"].append(name)
        elif kind:
            run["files"][kind] = name
        elif worst_check:
            run["worst"][worst_check] = float(worst)
        elif row_check:
            run["rows"][row_check].append((float(slack), endpoint, startpoint))
        else:
            run["end"] = True

    if not run["end"]:
        raise ReportError(f"{path} ends early")
    for kind in ("def", "spef", "sdc"):
        if kind not in run["files"]:
            raise ReportError(f"{path} names no {kind} file")
    for check in CHECKS:
        if check not in run["worst"]:
            raise ReportError(f"{path} has no worst {check} slack")
        if len(run["rows"][check]) != ENDPOINTS:
            raise ReportError(f"{path} has {len(run['rows'][check])} {check} endpoints, {ENDPOINTS} wanted")
        # Both figures are printed to 0.1 ps from values that the report
        # holds within 0.05 ps of each other, so they may round apart by one.
        if abs(run["rows"][check][0][0] - run["worst"][check]) > 1.05e-4:
            raise ReportError(f"{path}: worst {check} endpoint and worst {check} slack differ")

    # The run must have read what its name says.
    corner_name, _ = CORNERS[corner]
    if not run["files"]["sdc"].endswith(f"{constraints}_{mode}.sdc"):
        raise ReportError(f"{path} was timed with {run['files']['sdc']}")
    if not run["files"]["spef"].endswith(f"darbuka_{corner}.spef"):
        raise ReportError(f"{path} was timed with {run['files']['spef']}")
    cells = [name for name in run["libraries"] if pathlib.Path(name).name.startswith("sg13g2_stdcell_")]
    if len(cells) != 1 or pathlib.Path(cells[0]).name != f"sg13g2_stdcell_{corner_name}.lib":
        raise ReportError(f"{path} was timed with the cell libraries {cells}")
    revision = cell_library_revision(cells[0])
    if revision != library:
        raise ReportError(f"{path}: {cells[0]} is revision {revision}, not {library}")
    return run


def summary(runs, revision, layout):
    lines = [f"Cell library timing of revision {revision.upper()}, {layout}", ""]
    lines.append("Worst slack (ns) under the kit's cell library 0.1.4 and the platform's 0.1.3:")
    lines.append("")
    lines.append(f"{'mode':<6} {'corner':<16} {'RC':<4} {'setup 0.1.4':>11} {'setup 0.1.3':>11} "
                 f"{'hold 0.1.4':>10} {'hold 0.1.3':>10}")
    for mode in MODES:
        for corner, (corner_name, rc) in CORNERS.items():
            new, old = runs[mode, corner, "0.1.4"], runs[mode, corner, "0.1.3"]
            lines.append(f"{mode:<6} {corner_name:<16} {rc:<4} {new['worst']['setup']:>+11.4f} "
                         f"{old['worst']['setup']:>+11.4f} {new['worst']['hold']:>+10.4f} {old['worst']['hold']:>+10.4f}")
    for mode in MODES:
        for corner, (corner_name, _) in CORNERS.items():
            for check in CHECKS:
                rows = runs[mode, corner, "0.1.4"]["rows"][check]
                lines += ["", f"Worst {check} endpoints under 0.1.4, {mode}, {corner_name}:", ""]
                width = max(len("endpoint"), *(len(row[1]) for row in rows))
                lines.append(f"{'slack':>8}  {'endpoint':<{width}}  startpoint")
                lines += [f"{slack:>+8.4f}  {endpoint:<{width}}  {startpoint}" for slack, endpoint, startpoint in rows]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--revision", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--output", required=True, type=pathlib.Path)
    parser.add_argument("--constraints", default="constraints/darbuka", type=pathlib.Path,
                        help="constraints of each mode as NAME_MODE.sdc, the block's by default")
    args = parser.parse_args()

    args.output.unlink(missing_ok=True)
    try:
        runs = {(mode, corner, library): read_report(args.folder / f"{mode}_{corner}_{library}.txt", mode, corner, library,
                                                     args.constraints.name)
                for mode in MODES for corner in CORNERS for library in LIBRARIES}
    except (ReportError, OSError) as error:
        print(f"kit_timing: {error}", file=sys.stderr)
        return 1
    args.output.write_text(summary(runs, args.revision, args.layout))
    return 0


if __name__ == "__main__":
    sys.exit(main())
