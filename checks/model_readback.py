#!/usr/bin/env python3
# ==============================================================================
# model_readback.py - timing models read back against sign-off's ports
# ==============================================================================

import argparse
import fnmatch
import math
import os
import pathlib
import subprocess
import sys

MODE = "func"
TIMER = "sta"
SESSION_SECONDS = 600

# Hand-off corner, sign-off corner and the check judged there
CORNERS = {
    "slow": ("slow_1p08V_125C", "max", "setup"),
    "fast": ("fast_1p32V_m40C", "min", "hold"),
}

# Resets have a false path for hold, so they have no hold figure. Their setup
# figure is shown but not judged: the constraints bound the reset wire with
# set_max_delay -ignore_clock_latency, and the model's reset arcs still count
# the synchronizer's clock arrival, so the model reads the bound too easy.
# The chip takes that bound from the hand-off constraints instead.
RESET_NOTE = "not judged: the model counts the clock arrival that the reset bound leaves out"
INTERFACES = (
    ("coefficient", ("s_coef_*",), True, None),
    ("parameter", ("s_param_*",), True, None),
    ("solution", ("m_sol_*",), True, None),
    ("APB", ("paddr[[]*", "psel", "penable", "pwrite", "pwdata[[]*", "prdata[[]*", "pready", "pslverr"), True, None),
    ("scan", ("scan_*",), True, None),
    ("resets", ("rst_n", "presetn"), False, RESET_NOTE),
)
CLOCKS = ("clk", "pclk")

# Least and largest difference, model minus flat, in ns. A model that reads
# more slack than sign-off can hide a miss at the chip, so only 10 ps is
# allowed that way. At setup it may read up to 50 ps less: on a long port net
# the model, characterized from an ideal edge at its pin, reads the wire
# slower than the flat timing (40 ps at psel, 0.19 pF).
TOLERANCE = {"setup": (-0.050, 0.010), "hold": (-0.010, 0.010)}


class CheckError(Exception):
    pass


def interface_of(port):
    for name, patterns, _, _ in INTERFACES:
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
            return name
    raise CheckError(f"port {port} belongs to no interface")


# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

def number(text, path, line_number):
    try:
        value = float(text)
    except ValueError:
        raise CheckError(f"{path}:{line_number}: '{text}' is no number")
    if not math.isfinite(value):
        raise CheckError(f"{path}:{line_number}: '{text}' is not finite")
    return value


def read_signoff(path):
    """Ports, reference arrivals, derates and each port's worst slack on
    either side, from sign-off's timing facts of one mode and corner."""
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    facts = {"ports": {}, "reference": {}, "derate": {}, "worst": {}, "ended": False}
    rows = []
    with open(path) as stream:
        for line_number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "port":
                if len(fields) < 3 or fields[2] not in ("input", "output"):
                    raise CheckError(f"{path}:{line_number}: unparsed port row")
                facts["ports"][fields[1]] = fields[2]
            elif kind == "reference":
                if len(fields) != 4:
                    raise CheckError(f"{path}:{line_number}: unparsed reference row")
                facts["reference"][fields[1]] = number(fields[3], path, line_number)
            elif kind == "sdc" and len(fields) > 1 and fields[1] == "set_timing_derate":
                if len(fields) != 4 or fields[2] not in ("-early", "-late") or fields[2] in facts["derate"]:
                    raise CheckError(f"{path}:{line_number}: derate other than one early and one late "
                                     f"value for every cell and net")
                facts["derate"][fields[2]] = number(fields[3], path, line_number)
            elif kind == "slack":
                if len(fields) < 7 or fields[1] not in ("max", "min"):
                    raise CheckError(f"{path}:{line_number}: unparsed slack row")
                rows.append((fields[1], number(fields[4], path, line_number), fields[5], fields[6]))
            elif kind == "end":
                facts["ended"] = True

    if not facts["ended"]:
        raise CheckError(f"{path} ends early")
    if not facts["ports"] or not rows:
        raise CheckError(f"{path} has no port or no slack rows")
    if set(facts["derate"]) != {"-early", "-late"}:
        raise CheckError(f"{path} has no early and late derate")
    for clock in CLOCKS:
        if clock not in facts["reference"]:
            raise CheckError(f"{path} gives no reference arrival of {clock}")

    # Each row is an endpoint's worst path, so a port counts wherever it
    # starts or ends one.
    for side, slack, endpoint, startpoint in rows:
        for point in (endpoint, startpoint):
            if point in facts["ports"]:
                key = (point, side)
                facts["worst"][key] = min(slack, facts["worst"].get(key, slack))
    return facts


def reference_arrivals(facts):
    """Early and late arrival at each clock's reference register. Sign-off
    gives the midpoint, and one derate scales every delay of the tree."""
    early, late = facts["derate"]["-early"], facts["derate"]["-late"]
    return {clock: {"-min": middle * 2 * early / (early + late), "-max": middle * 2 * late / (early + late)}
            for clock, middle in facts["reference"].items() if clock in CLOCKS}


# ------------------------------------------------------------------------------
# Model
# ------------------------------------------------------------------------------

def run_model(model, cell_library, sdc, arrivals, output, corner):
    report = output / f"{MODE}_{corner}.txt"
    log = output / f"{MODE}_{corner}.log"
    report.unlink(missing_ok=True)
    # The constraints as sign-off reads them, with the chip's driving cell
    environment = {name: value for name, value in os.environ.items()
                   if name not in ("DARBUKA_IDEAL_DRIVE", "DARBUKA_SCAN_FREE")}
    environment.update(MODEL_FILE=str(model), CELL_LIB=str(cell_library), SDC_FILE=str(sdc),
                       TOP_FILE=str(output / f"top_{corner}.v"), REPORT_FILE=str(report),
                       REFERENCE_ARRIVALS=" ".join(f"{clock} {{-min {sides['-min']:.6f} -max {sides['-max']:.6f}}}"
                                                   for clock, sides in arrivals.items()))
    script = pathlib.Path(__file__).with_suffix(".tcl")
    try:
        with open(log, "w") as stream:
            result = subprocess.run([TIMER, "-no_splash", "-exit", str(script)], env=environment,
                                    stdout=stream, stderr=subprocess.STDOUT, timeout=SESSION_SECONDS)
    except FileNotFoundError:
        raise CheckError(f"timer '{TIMER}' not found")
    except subprocess.TimeoutExpired:
        raise CheckError(f"{corner} session ran over {SESSION_SECONDS} s, see {log}")
    if result.returncode != 0:
        raise CheckError(f"{corner} session ended with status {result.returncode}, see {log}")
    return read_model_report(report, model)


def read_model_report(path, model):
    if not path.is_file():
        raise CheckError(f"{path} was not written")
    worst = {}
    ports = {}
    ended = False
    for line_number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if ended or not words:
            raise CheckError(f"{path}:{line_number}: unparsed line '{line}'")
        if words[0] == "model" and len(words) == 2:
            if pathlib.Path(words[1]).resolve() != model.resolve():
                raise CheckError(f"{path} was timed with {words[1]}")
        elif words[0] in ("sdc", "arrival"):
            pass
        elif words[0] == "port" and len(words) == 5 and words[2] in ("input", "output"):
            ports[words[1]] = words[2]
            for side, text in (("max", words[3]), ("min", words[4])):
                if text != "none":
                    worst[(words[1], side)] = number(text, path, line_number)
        elif words == ["end"]:
            ended = True
        else:
            raise CheckError(f"{path}:{line_number}: unparsed line '{line}'")
    if not ended:
        raise CheckError(f"{path} ends early")
    return ports, worst


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

def by_interface(worst, side):
    figures = {}
    for (port, port_side), slack in worst.items():
        if port_side == side:
            name = interface_of(port)
            figures[name] = min(slack, figures.get(name, slack))
    return figures


def compare(corner, signoff, model_ports, model_worst):
    _, side, check = CORNERS[corner]
    failures = []
    notes = []

    # Same ports on both sides, and a model arc wherever sign-off times a path
    expected = {port: direction for port, direction in signoff["ports"].items() if port not in CLOCKS}
    if model_ports != expected:
        missing = sorted(set(expected) - set(model_ports))
        extra = sorted(set(model_ports) - set(expected))
        failures.append(f"{check} {corner}: ports differ, model lacks {missing[:5]}, has extra {extra[:5]}")
    for port, port_side in sorted(signoff["worst"]):
        if port_side == side and (port, side) not in model_worst:
            failures.append(f"{check} {corner}: sign-off times {port}, the model has no arc for it")

    rows = []
    model_figures = by_interface(model_worst, side)
    flat_figures = by_interface(signoff["worst"], side)
    for name, _, has_hold, note in INTERFACES:
        model, flat = model_figures.get(name), flat_figures.get(name)
        if check == "hold" and not has_hold:
            if model is not None or flat is not None:
                failures.append(f"{check} {corner} {name}: a hold figure where the constraints have none")
            rows.append((name, None, None, None))
            continue
        if model is None or flat is None:
            failures.append(f"{check} {corner} {name}: no figure from the {'model' if model is None else 'sign-off'}")
            rows.append((name, model, flat, None))
            continue
        difference = model - flat
        low, high = TOLERANCE[check]
        if note:
            notes.append(f"{check} {corner} {name}: model {model:+.4f}, flat {flat:+.4f}, "
                         f"difference {difference:+.4f} ns, {note}")
        elif not low <= difference <= high:
            failures.append(f"{check} {corner} {name}: model {model:+.4f}, flat {flat:+.4f}, "
                            f"difference {difference:+.4f} ns outside {low:+.3f} to {high:+.3f}")
        rows.append((name, model, flat, difference))

    # Port by port, on the side where the model reads more slack. A port's
    # flat figure is one of its paths, not always its worst, so the model can
    # only be easier than this shows: the bound holds, the other side does not.
    high = TOLERANCE[check][1]
    easy = {}
    for (port, port_side), flat in signoff["worst"].items():
        if port_side != side or port in CLOCKS or (port, side) not in model_worst:
            continue
        name = interface_of(port)
        _, _, has_hold, note = next(entry for entry in INTERFACES if entry[0] == name)
        if note or (check == "hold" and not has_hold):
            continue
        difference = model_worst[(port, side)] - flat
        if difference > high:
            easy.setdefault(name, []).append((difference, port, model_worst[(port, side)], flat))
    for name, _, _, _ in INTERFACES:
        if name in easy:
            difference, port, model, flat = max(easy[name])
            failures.append(f"{check} {corner} {name} ports: {len(easy[name])} read more than {high:.3f} ns "
                            f"easier in the model than in flat timing, most {port}: model {model:+.4f}, "
                            f"flat {flat:+.4f}, difference {difference:+.4f} ns")
    return rows, failures, notes


def shown(value):
    return "n/a" if value is None else f"{value:+.4f}"


def main():
    parser = argparse.ArgumentParser(description="Each timing model of mode func, read as one cell in a "
                                                 "top, against sign-off's flat slack at the same ports.")
    parser.add_argument("models", type=pathlib.Path, help="hand-off folder with darbuka_func_CORNER.lib")
    parser.add_argument("signoff", type=pathlib.Path, help="sign-off output folder of the same layout")
    parser.add_argument("--cell-library", action="append", default=[], metavar="CORNER=LIB",
                        help="cell Liberty of each corner, for the ports' driving cell")
    parser.add_argument("--sdc", type=pathlib.Path, default=pathlib.Path(f"constraints/darbuka_{MODE}.sdc"))
    parser.add_argument("--output", type=pathlib.Path, required=True)
    arguments = parser.parse_args()

    libraries = dict(entry.split("=", 1) for entry in arguments.cell_library if "=" in entry)
    arguments.output.mkdir(parents=True, exist_ok=True)
    lines = [f"Model read-back, mode {MODE}: {arguments.models} against {arguments.signoff}", ""]
    lines.append(f"{'interface':<12} {'check':<6} {'corner':<6} {'model':>8} {'flat':>8} {'model-flat':>10}")
    failures = []
    notes = []
    try:
        for corner, (signoff_corner, _, check) in CORNERS.items():
            if corner not in libraries:
                raise CheckError(f"no cell library given for corner {corner}")
            model = arguments.models / f"darbuka_{MODE}_{corner}.lib"
            if not model.is_file():
                raise CheckError(f"{model} is missing")
            signoff = read_signoff(arguments.signoff / "timing" / MODE / signoff_corner / "sta.tsv")
            ports, worst = run_model(model, pathlib.Path(libraries[corner]), arguments.sdc,
                                     reference_arrivals(signoff), arguments.output, corner)
            rows, corner_failures, corner_notes = compare(corner, signoff, ports, worst)
            failures += corner_failures
            notes += corner_notes
            for name, model_slack, flat_slack, difference in rows:
                lines.append(f"{name:<12} {check:<6} {corner:<6} {shown(model_slack):>8} {shown(flat_slack):>8} "
                             f"{shown(difference):>10}")
    except (CheckError, OSError) as error:
        failures.append(str(error))

    lines.append("")
    lines += [f"NOTE  {note}" for note in notes]
    lines += [f"FAIL  {failure}" for failure in failures]
    lines.append(f"model read-back: {'failed' if failures else 'passed'}, {len(failures)} failures")
    (arguments.output / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
