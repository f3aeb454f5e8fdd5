#!/usr/bin/env python3
# ===========================================================================
# gen_coef_load_cases.py - cases of the coefficient loader testbench
# ===========================================================================

import argparse
import sys
from dataclasses import dataclass, field
from pathlib import Path

import darbuka_model as dm
import gen_cases
from gen_cases import write_hex
from gen_f_extra_cases import period_regs, program

CaseError = gen_cases.CaseError
require   = gen_cases.require

ROUNDINGS = {"truncate": dm.TRUNCATE, "round": dm.ROUND_HALF_EVEN}
PERIODS   = 2

# ---------------------------------------------------------------------------
# Case data
# ---------------------------------------------------------------------------


@dataclass
class LoadCase:
    name:   str
    tol:    int
    ctrl:   int
    sets:   list
    frames: list = field(default_factory=list)
    regs:   list = field(default_factory=list)
    beats:  list = field(default_factory=list)
    flags:  list = field(default_factory=list)


def solve(case, model, problems, period):
    regs = period_regs(problems)
    program(model, regs, case.tol, case.ctrl)
    frame = dm.pack_frame([problem.params[period] for problem in problems])
    result = model.solve(frame)
    case.frames += frame
    case.regs += regs
    case.beats += result.beats
    return result


def flags(model):
    return (model.status() >> 4) & 0xFF


def build(styles):
    problems = {name: gen_cases.make_axis(style, PERIODS) for name, style in styles.items()}
    beats = {name: dm.pack_coef_set(problem.matrices) for name, problem in problems.items()}
    return problems, beats


def differ(beats, new, old):
    same = sum(a == b for a, b in zip(beats[new], beats[old]))
    require(same == 0, f"set {new} keeps {same} words of set {old}")


BASE_STYLES = {
    "S0": gen_cases.AxisStyle(seed=7301),
    "S1": gen_cases.AxisStyle(seed=7302, active=6, coupling=0.8),
    "S2": gen_cases.AxisStyle(seed=7303, active=3, tight_box=4),
    "S3": gen_cases.AxisStyle(seed=7304, active=5, p_scale=2.0, rho_gain=0.7),
}
BASE = ["S0", "S1", "S2", "S3"]

# ---------------------------------------------------------------------------
# Second set: a whole set for axis 3 and the first beat of the next one
# ---------------------------------------------------------------------------
# Stream order: S0 to S3, then F3 during the solve of axis 0 and the first
# 300 beats of N3 right behind it. Axis 3 is skipped in period 0, and N3,
# made whole after its beat, is solved from a cold start in period 1.


def second_set_case(rounding):
    styles = dict(BASE_STYLES)
    styles["F3"] = gen_cases.AxisStyle(seed=7311, active=4, coupling=0.7)
    styles["N3"] = gen_cases.AxisStyle(seed=7312, active=6, p_scale=1.8)
    problems, beats = build(styles)
    differ(beats, "F3", "S3")
    differ(beats, "N3", "F3")

    ctrl = dm.CTRL_RUN
    tol = dm.to_unsigned(gen_cases.quantize(0.05, gen_cases.VALUE_ONE, "TOL"), 16)
    case = LoadCase("second_set", tol, ctrl, [beats[name] for name in BASE + ["F3", "N3"]])
    model = dm.Darbuka(rounding)
    for axis, name in enumerate(BASE):
        model.load_coef_set(axis, beats[name])

    # Period 0: the first beat of N3 has cleared both flags of axis 3
    model.load_coef_set(3, beats["F3"])
    model.coef_valid[3] = False
    model.sol_valid[3] = False
    first = solve(case, model, [problems[name] for name in ["S0", "S1", "S2", "F3"]], 0)
    model.load_coef_set(3, beats["N3"])
    case.flags.append(flags(model))
    second = solve(case, model, [problems[name] for name in ["S0", "S1", "S2", "N3"]], 1)
    case.flags.append(flags(model))

    require([axis.skipped for axis in first.axes] == [False, False, False, True], "period 0: not axis 3 alone skipped")
    require(not any(axis.skipped for axis in second.axes), "period 1: an axis skipped")

    # The mixed set of the fault must give another beat
    mixed = dm.Darbuka(rounding)
    mixed.load_coef_set(3, beats["N3"][:300] + beats["F3"][300:])
    program(mixed, case.regs[2 * dm.AXES:], tol, ctrl)
    mixed_beat = mixed.solve(case.frames[dm.FRAME_BEATS:]).beats[3]
    require(mixed_beat != second.beats[3], "the mixed set gives the beat of N3")
    return case

# ---------------------------------------------------------------------------
# Held last beat: the last beat of M2 at the start of axis 2
# ---------------------------------------------------------------------------
# Stream order: S0 to S3, then M2 without its last beat (or its last two)
# before the frame, the held beats from edge T of axis 2 and Z0 for axis 0
# right behind them. Axis 2 is skipped in period 0, and period 1 solves M2
# and Z0 from cold starts.


def held_last_periods(case, rounding, problems, beats, m2_words):
    model = dm.Darbuka(rounding)
    for axis, name in enumerate(BASE):
        model.load_coef_set(axis, beats[name])

    model.coef_valid[2] = False
    model.sol_valid[2] = False
    first = solve(case, model, [problems[name] for name in BASE], 0)
    model.load_coef_set(2, m2_words)
    model.load_coef_set(0, beats["Z0"])
    case.flags.append(flags(model))
    second = solve(case, model, [problems[name] for name in ["Z0", "S1", "M2", "S3"]], 1)
    case.flags.append(flags(model))
    return first, second


def held_last_case(rounding):
    styles = dict(BASE_STYLES)
    styles["M2"] = gen_cases.AxisStyle(seed=7321, active=5)
    styles["Z0"] = gen_cases.AxisStyle(seed=7322, active=4, coupling=0.7)
    problems, beats = build(styles)
    differ(beats, "M2", "S2")
    differ(beats, "Z0", "S0")

    ctrl = dm.CTRL_RUN | dm.CTRL_EARLY_EXIT
    case = LoadCase("held_last", 0, ctrl, [beats[name] for name in BASE + ["M2", "Z0"]])
    first, second = held_last_periods(case, rounding, problems, beats, beats["M2"])

    require([axis.skipped for axis in first.axes] == [False, False, True, False], "period 0: not axis 2 alone skipped")
    require(not any(axis.skipped for axis in second.axes), "period 1: an axis skipped")

    # The shift fault writes the last beat of M2 into bank 11 at its own
    # address and leaves the last word of S2 in bank 15. Axis 2 must then
    # give another beat in period 1.
    bank_beats = dm.SET_BEATS // dm.BANKS
    shifted = list(beats["M2"])
    shifted[11 * bank_beats + bank_beats - 1] = beats["M2"][-1]
    shifted[-1] = beats["S2"][-1]
    scratch = LoadCase("shifted", 0, ctrl, [])
    shifted_beat = held_last_periods(scratch, rounding, problems, beats, shifted)[1].beats[2]
    require(shifted_beat != second.beats[2], "the shifted set gives the beat of M2")
    return case

# ---------------------------------------------------------------------------
# Held first beat: a one-beat set for axis 0 at T + 2
# ---------------------------------------------------------------------------
# Stream order: S0 to S3, the one-beat set (word 0 of Q0) at edge T + 2 of
# axis 0, then W3 during the solve of axis 0. Axis 0 is solved with S0 in
# period 0 and skipped in period 1, since the short set leaves its flag
# clear. Its solution valid flag is set again by STORE_L in period 0.


def held_first_case(rounding):
    styles = dict(BASE_STYLES)
    styles["W3"] = gen_cases.AxisStyle(seed=7331, active=4)
    styles["Q0"] = gen_cases.AxisStyle(seed=7332)
    problems, beats = build(styles)
    differ(beats, "W3", "S3")

    ctrl = dm.CTRL_RUN
    tol = dm.to_unsigned(gen_cases.quantize(0.05, gen_cases.VALUE_ONE, "TOL"), 16)
    case = LoadCase("held_first", tol, ctrl, [beats[name] for name in BASE + ["W3", "Q0"]])
    model = dm.Darbuka(rounding)
    for axis, name in enumerate(BASE):
        model.load_coef_set(axis, beats[name])

    model.load_coef_set(3, beats["W3"])
    first = solve(case, model, [problems[name] for name in ["S0", "S1", "S2", "W3"]], 0)
    model.coef_valid[0] = False
    model.error |= dm.ERROR_COEF_SHORT
    case.flags.append(flags(model))
    second = solve(case, model, [problems[name] for name in ["S0", "S1", "S2", "W3"]], 1)
    case.flags.append(flags(model))

    require(not any(axis.skipped for axis in first.axes), "period 0: an axis skipped")
    require([axis.skipped for axis in second.axes] == [True, False, False, False], "period 1: not axis 0 alone skipped")
    return case

# ---------------------------------------------------------------------------
# Held new set: a whole set for axis 2 behind two held writes
# ---------------------------------------------------------------------------
# Stream order: S0 to S3, M2 up to beat 1,022 before the frame, its last
# two beats at T and T + 1 of axis 2 and N2 from T + 2. Axis 2 is skipped in
# period 0, and N2, whose first beat replaces the held words of M2, is
# solved from a cold start in period 1.


def held_new_set_case(rounding):
    styles = dict(BASE_STYLES)
    styles["M2"] = gen_cases.AxisStyle(seed=7341, active=5)
    styles["N2"] = gen_cases.AxisStyle(seed=7342, active=4, coupling=0.7)
    problems, beats = build(styles)
    differ(beats, "M2", "S2")
    differ(beats, "N2", "S2")
    differ(beats, "N2", "M2")

    ctrl = dm.CTRL_RUN | dm.CTRL_EARLY_EXIT
    case = LoadCase("held_new_set", 0, ctrl, [beats[name] for name in BASE + ["M2", "N2"]])
    model = dm.Darbuka(rounding)
    for axis, name in enumerate(BASE):
        model.load_coef_set(axis, beats[name])

    model.coef_valid[2] = False
    model.sol_valid[2] = False
    first = solve(case, model, [problems[name] for name in BASE], 0)
    model.load_coef_set(2, beats["N2"])
    case.flags.append(flags(model))
    second = solve(case, model, [problems[name] for name in ["S0", "S1", "N2", "S3"]], 1)
    case.flags.append(flags(model))

    require([axis.skipped for axis in first.axes] == [False, False, True, False], "period 0: not axis 2 alone skipped")
    require(not any(axis.skipped for axis in second.axes), "period 1: an axis skipped")

    # The held words of M2 written over N2 must give another beat
    late = dm.Darbuka(rounding)
    late.load_coef_set(2, beats["N2"][:-2] + beats["M2"][-2:])
    program(late, case.regs[2 * dm.AXES:], 0, ctrl)
    late_beat = late.solve(case.frames[dm.FRAME_BEATS:]).beats[2]
    require(late_beat != second.beats[2], "N2 with the last words of M2 gives the beat of N2")
    return case

# ---------------------------------------------------------------------------
# Held short sets: one-beat sets for axis 2 behind two held writes
# ---------------------------------------------------------------------------
# Stream order: S0 to S3, M2 as in the held new set case, a one-beat set
# (word 0 of M2) at T + 2 of axis 2, a second one while the beat of axis 1
# waits, and Z0 for axis 0 behind them. Axis 2 is skipped in both periods,
# and period 1 solves Z0 from a cold start.


def held_short_sets_case(rounding):
    styles = dict(BASE_STYLES)
    styles["M2"] = gen_cases.AxisStyle(seed=7351, active=5)
    styles["Z0"] = gen_cases.AxisStyle(seed=7352, active=4, coupling=0.7)
    problems, beats = build(styles)
    differ(beats, "M2", "S2")
    differ(beats, "Z0", "S0")

    ctrl = dm.CTRL_RUN | dm.CTRL_EARLY_EXIT
    case = LoadCase("held_short_sets", 0, ctrl, [beats[name] for name in BASE + ["M2", "Z0"]])
    model = dm.Darbuka(rounding)
    for axis, name in enumerate(BASE):
        model.load_coef_set(axis, beats[name])

    model.coef_valid[2] = False
    model.sol_valid[2] = False
    first = solve(case, model, [problems[name] for name in BASE], 0)
    model.load_coef_set(2, beats["M2"][:1])
    model.load_coef_set(2, beats["M2"][:1])
    model.load_coef_set(0, beats["Z0"])
    case.flags.append(flags(model))
    second = solve(case, model, [problems[name] for name in ["Z0", "S1", "S2", "S3"]], 1)
    case.flags.append(flags(model))

    skipped = [False, False, True, False]
    require([axis.skipped for axis in first.axes] == skipped, "period 0: not axis 2 alone skipped")
    require([axis.skipped for axis in second.axes] == skipped, "period 1: not axis 2 alone skipped")
    return case

# ---------------------------------------------------------------------------
# Files
# ---------------------------------------------------------------------------


def write_case(case, folder, option):
    title = f"// Generated by model/gen_coef_load_cases.py --rounding {option} from the reference model; do not edit."
    folder.mkdir(parents=True, exist_ok=True)
    write_hex(folder / "coef.hex", 16, [word for beats in case.sets for word in beats], title)
    write_hex(folder / "frames.hex", 16, case.frames, title)
    write_hex(folder / "regs.hex", 8, [PERIODS, case.tol, case.ctrl] + case.regs, title)
    write_hex(folder / "expect.hex", 12, case.beats, title)
    write_hex(folder / "flags.hex", 2, case.flags, title)


def generate(out):
    written = []
    for option, rounding in ROUNDINGS.items():
        for make in (second_set_case, held_last_case, held_first_case, held_new_set_case, held_short_sets_case):
            case = make(rounding)
            write_case(case, Path(out) / option / case.name, option)
            written.append((option, case))
    return written


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the cases of the coefficient loader testbench.")
    parser.add_argument("--out", default="tests/cases/coef_load", help="case folder")
    args = parser.parse_args(argv)
    try:
        written = generate(args.out)
    except CaseError as error:
        print(f"gen_coef_load_cases: {error}", file=sys.stderr)
        return 1
    for option, case in written:
        print(f"{option}/{case.name}: {len(case.beats) // dm.AXES} periods, {len(case.sets)} sets, "
              f"beats {' '.join(f'{beat:012x}' for beat in case.beats)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
