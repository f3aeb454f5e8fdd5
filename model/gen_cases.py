#!/usr/bin/env python3
# ===========================================================================
# gen_cases.py - testbench cases from the reference model
# ===========================================================================

import argparse
import math
import random
import sys
from dataclasses import dataclass, field
from pathlib import Path

import darbuka_model as dm

COEF_ONE  = 1 << 14
VALUE_ONE = 1 << 12
VALUE_MAX = 7.9

# ---------------------------------------------------------------------------
# Case definitions
# ---------------------------------------------------------------------------


@dataclass
class AxisStyle:
    seed:       int
    p_scale:    float = 1.5
    f_scale:    float = 1.5
    coupling:   float = 0.5
    active:     int = 4
    violation:  tuple = (0.3, 0.8)
    tight_box:  int = 2
    box:        float = 6.0
    rho_gain:   float = 1.0
    drift:      float = 0.05
    saturate:   int = 0


@dataclass
class Case:
    name:       str
    periods:    int
    early_exit: bool
    tol:        float
    styles:     list
    check:      object
    invalid:    tuple = ()
    build:      object = None


class CaseError(Exception):
    pass


def require(condition, message):
    if not condition:
        raise CaseError(message)


def workload_check(results, problems):
    for result in results:
        for axis in result.axes:
            require(not axis.skipped and not axis.early and axis.outer == 4,
                    f"axis {axis.axis} did not run four outer iterations")
    for axis in range(dm.AXES):
        require(any(v > 0 for v in results[-1].axes[axis].lam), f"axis {axis} has no active constraint")


def active_check(results, problems):
    axes = [axis for result in results for axis in result.axes]
    require(any(axis.early for axis in axes), "no axis exits early")
    require(any(axis.violated and axis.outer == 4 for axis in axes), "no axis ends exhausted")
    require(any(axis.clips for axis in axes), "no axis saturates")
    for axis, problem in enumerate(problems):
        require(problem.violated_rows, f"axis {axis} has no active constraint")


def skip_check(results, problems):
    for axis in results[0].axes:
        require(axis.skipped == (axis.axis == 2), f"axis {axis.axis} skip state")


CASES = [
    Case("workload", periods=4, early_exit=False, tol=0.05,
         styles=[AxisStyle(seed=101),
                 AxisStyle(seed=102, active=6, coupling=0.8),
                 AxisStyle(seed=103, active=3, tight_box=4),
                 AxisStyle(seed=104, active=5, p_scale=2.0, rho_gain=0.7)],
         check=workload_check),
    Case("active", periods=2, early_exit=True, tol=0.375,
         styles=[AxisStyle(seed=201, active=2, violation=(0.1, 0.3), drift=0.01),
                 AxisStyle(seed=202, active=6, violation=(0.8, 1.5), rho_gain=0.3),
                 AxisStyle(seed=203, active=4, violation=(0.3, 0.6), drift=0.01),
                 AxisStyle(seed=204, active=4, p_scale=7.0, saturate=2)],
         check=active_check),
    Case("skip", periods=1, early_exit=False, tol=0.05,
         styles=[AxisStyle(seed=301), AxisStyle(seed=302),
                 AxisStyle(seed=303), AxisStyle(seed=304)],
         invalid=(2,),
         check=skip_check),
]

# ---------------------------------------------------------------------------
# Dense algebra in plain floats
# ---------------------------------------------------------------------------
# numpy is kept out of the generated numbers because its matrix products may
# sum in a different order on another machine, which could flip a rounding.
# math.fsum is used for the same reason, since the float sum() of Python
# changed its method in 3.12.


def matvec(matrix, vector):
    return [math.fsum(a * b for a, b in zip(row, vector)) for row in matrix]


def matmul(left, right):
    columns = list(zip(*right))
    return [[math.fsum(a * b for a, b in zip(row, column)) for column in columns] for row in left]


def transpose(matrix):
    return [list(row) for row in zip(*matrix)]


def norm(vector):
    return math.sqrt(math.fsum(v * v for v in vector))


def largest_eigenvalue(apply, size, steps=100):
    vector = [1.0] * size
    value = 0.0
    for _ in range(steps):
        image = apply(vector)
        length = norm(image)
        value = length / norm(vector)
        vector = [v / length for v in image]
    return value


def cholesky(matrix):
    size = len(matrix)
    lower = [[0.0] * size for _ in range(size)]
    for i in range(size):
        for j in range(i + 1):
            total = matrix[i][j] - math.fsum(lower[i][k] * lower[j][k] for k in range(j))
            lower[i][j] = math.sqrt(total) if i == j else total / lower[j][j]
    return lower


def cholesky_solve(lower, rhs):
    size = len(rhs)
    forward = [0.0] * size
    for i in range(size):
        forward[i] = (rhs[i] - math.fsum(lower[i][k] * forward[k] for k in range(i))) / lower[i][i]
    solution = [0.0] * size
    for i in reversed(range(size)):
        solution[i] = (forward[i] - math.fsum(lower[k][i] * solution[k] for k in range(i + 1, size))) / lower[i][i]
    return solution


def box_optimum(m, q, lb, ub, steps=200):
    """Fixed point of z = clamp(M z + q) by projected gradient."""
    z = [0.0] * len(q)
    for _ in range(steps):
        z = [min(max(v + offset, low), high) for v, offset, low, high in zip(matvec(m, z), q, lb, ub)]
    return z

# ---------------------------------------------------------------------------
# Problem of one axis
# ---------------------------------------------------------------------------


def quantize(value, one, what):
    return dm.check_range(round(value * one), 16, what)


@dataclass
class Probe:
    period:    int
    kind:      str
    index:     int
    row:       int
    value:     int
    port_kind: int


@dataclass
class AxisProblem:
    matrices:      list
    params:        list
    beta:          int
    rho:           int
    violated_rows: list
    probes:        list = field(default_factory=list)


def make_axis(style, periods):
    rng = random.Random(style.seed)
    size = dm.ROWS

    # Only random() is kept stable across Python versions
    def uniform(low, high):
        return low + (high - low) * rng.random()

    def pick(rows, count):
        return sorted(rows, key=lambda _: rng.random())[:count]

    # Hessian and step
    spread = math.sqrt(3.0)
    basis = [[uniform(-spread, spread) for _ in range(size)] for _ in range(size)]
    gram = matmul(transpose(basis), basis)
    hessian = [[(i == j) + style.coupling * gram[i][j] / size for j in range(size)] for i in range(size)]
    largest = largest_eigenvalue(lambda v: matvec(hessian, v), size) * 1.02
    step = 1.0 / largest
    momentum = (math.sqrt(largest) - 1.0) / (math.sqrt(largest) + 1.0)

    # Constraints and linear term
    constraint = []
    for _ in range(size):
        row = [uniform(-1.0, 1.0) for _ in range(size)]
        scale = norm(row)
        constraint.append([v / scale for v in row])
    gain = style.f_scale * math.sqrt(3.0 / size)
    linear = [[uniform(-gain, gain) for _ in range(size)] for _ in range(size)]
    p_base = [uniform(-style.p_scale, style.p_scale) for _ in range(size)]
    p_drift = [uniform(-style.drift, style.drift) for _ in range(size)]

    # Rows whose linear term is driven far past the 24-bit range
    for row in range(style.saturate):
        linear[row] = [math.copysign(0.9 / step, v) for v in p_base]

    # Prescaled coefficients
    m_q = [[quantize((i == j) - step * hessian[i][j], COEF_ONE, "M") for j in range(size)] for i in range(size)]
    g_q = [[quantize(v, COEF_ONE, "G") for v in row] for row in constraint]
    gt_q = [[quantize(-step * constraint[j][i], COEF_ONE, "G'") for j in range(size)] for i in range(size)]
    p_mat_q = [[quantize(-step * v, COEF_ONE, "P") for v in row] for row in linear]

    m_f = [[v / COEF_ONE for v in row] for row in m_q]
    g_f = [[v / COEF_ONE for v in row] for row in g_q]
    p_mat_f = [[v / COEF_ONE for v in row] for row in p_mat_q]

    # Bounds, with a few rows tight at the box-only optimum
    # q is limited as the block saturates it, so the box optimum stays in range
    p_q = [quantize(v, VALUE_ONE, "p") for v in p_base]
    q_f = [max(min(v, 31.9), -31.9) for v in matvec(p_mat_f, [v / VALUE_ONE for v in p_q])]
    lb = [-style.box] * size
    ub = [style.box] * size
    inside = box_optimum(m_f, q_f, lb, ub)
    for row in pick(range(size), style.tight_box):
        if inside[row] > 0:
            ub[row] = max(inside[row] - 0.25, 0.0)
        else:
            lb[row] = min(inside[row] + 0.25, 0.0)
    lb_q = [quantize(v, VALUE_ONE, "lb") for v in lb]
    ub_q = [quantize(v, VALUE_ONE, "ub") for v in ub]
    target = box_optimum(m_f, q_f, [v / VALUE_ONE for v in lb_q], [v / VALUE_ONE for v in ub_q])

    # Offsets, negative on the rows meant to be active
    reach = matvec(g_f, target)
    candidates = [row for row in range(size) if abs(reach[row]) < VALUE_MAX - 2.0]
    active = set(pick(candidates, style.active))
    h = []
    for row in range(size):
        offset = -uniform(*style.violation) if row in active else uniform(0.3, 1.5)
        h.append(max(min(reach[row] + offset, VALUE_MAX), -VALUE_MAX))
    h_q = [quantize(v, VALUE_ONE, "h") for v in h]
    violated = [row for row in range(size) if reach[row] > h_q[row] / VALUE_ONE]

    # Dual step from the dual Hessian G H^-1 G^T
    g_t = transpose(g_f)
    lower = cholesky(hessian)
    dual = largest_eigenvalue(lambda v: matvec(g_f, cholesky_solve(lower, matvec(g_t, v))), size)
    rho = style.rho_gain / dual

    params = []
    for period in range(periods):
        p = [quantize(b + period * d, VALUE_ONE, "p") for b, d in zip(p_base, p_drift)]
        params.append(dm.AxisParams(p, lb_q, ub_q, h_q))

    return AxisProblem(matrices=[m_q, g_q, gt_q, p_mat_q], params=params,
                       beta=quantize(momentum, COEF_ONE, "beta"),
                       rho=quantize(rho, COEF_ONE, "rho"),
                       violated_rows=violated)

# ---------------------------------------------------------------------------
# Rounding vectors
# ---------------------------------------------------------------------------
# Crafted axes that put the limits and ties of the narrowing on the collection
# bus, each in a row whose stored z or lambda shows how it was rounded. The
# values are 24-bit codes and the rows are built for round-half-even.

# p of five elements of 4.0 and one of 1/16, so q = 64 (P0 + .. + P4) + P5
VECTOR_P    = [0x4000] * 5 + [0x0100] + [0] * (dm.ROWS - 6)
VECTOR_TOL  = 0x0400 / VALUE_ONE
PASS_INNER  = range(2, 12)
PASS_SHORT  = {"GPASS": 12, "FOLD": 13, "STORE_Z": 14, "STORE_L": 15}
PASS_FULL   = {"GPASS": 48, "STORE_Z": 49, "STORE_L": 50}

# y at inner steps 2, 4, 6 and 8. Row 2k+1 swings between its bounds, because
# M = -1 on its diagonal and beta is near 2, so at 24 bits its y alternates
# between 64 lb + floor(beta (lb - ub) / 256) and 64 ub + floor(beta (ub - lb)
# / 256). The last inner pass copies y into row 2k (M = 1), where q takes the
# rounded value back out, so the stored z of row 2k is k + 1 LSB, or the
# negative of that for a negative y. Pair 8 stays empty, because the warm
# start hands row j the z of row j+2, and a swing of the other sign there
# would flip the phase of row j in the second period.
SWING_BETA = 0x7FF0
SWING_ROWS = [
    # y, lb, ub
    (0x800000, -32768, 32767),
    (0x800001, -26635, 25609),
    (0x80001F, -27714, 23990),
    (0x800020, -27682, 24038),
    (0x800021, -27650, 24086),
    (0x80005F, -27713, 23991),
    (0x800060, -27681, 24039),
    (0x800061, -27649, 24087),
    None,
    (0x7FFFFF, -32768, 32767),
    (0x7FFFE0, -23993, 27712),
    (0x7FFFDF, -24041, 27680),
    (0x7FFFA1, -23946, 27743),
    (0x7FFFA0, -23994, 27711),
    (0x7FFF9F, -24042, 27679),
    (0x7FFF60, -23995, 27710),
]

# lambda after a warm start. In the first period rows 0 and 1 saturate over
# four G passes and keep the residual flag set, and row j+2 stores
# 4 floor(rho r1 / 256) rounded. In the second period the flag clears after
# one G pass, so row j ends at 64 x (stored lambda of row j+2) plus
# floor(rho r2 / 256). A residual r is set by h = -r with G zero.
LAMBDA_RHO  = 0x4041
LAMBDA_ROWS = [
    # lambda after the second period, r2 of row j, r1 of row j+2
    (0x7FFFFF,   1, 0x8000),
    (0x7FFFFF, 250, 32576),
    (0x7FFFE0, 382, 32543),
    (0x7FFFDF, 126, 32607),
    (0x7FFFA1, 133, 32605),
    (0x7FFFA0, 129, 32606),
    (0x7FFF9F, 125, 32607),
    (0x7FFF61, 132, 32605),
    (0x7FFF60, 128, 32606),
    (0x7FFF5F, 124, 32607),
    (0x000061, -122, 31),
    (0x000060, -126, 32),
    (0x00005F, -379, 95),
    (0x000021, -119, 30),
    (0x000020, -123, 31),
    (0x00001F, -127, 32),
]

# z ties and their neighbours, set through q with M, G and G' zero
TIE_ROWS = [
    0x000060, 0xFFFFE0, 0x000020, 0xFFFFA0, 0x00005F, 0x000061, 0x00001F, 0x000021,
    0xFFFFE1, 0xFFFFDF, 0xFFFFA1, 0xFFFF9F, 0x1FFFA0, 0x1FFF60, 0xE00060, 0xE00020,
    0x1FFFC0, 0xE00000, 0x00003F, 0xFFFFFF, 0x0000A0, 0x0000E0, 0xFFFF60, 0xFFFF20,
]


def zero_matrix():
    return [[0] * dm.ROWS for _ in range(dm.ROWS)]


def exact_q(value):
    """P row whose q is exactly value, for p = VECTOR_P."""
    coarse, fine = divmod(value, 64)
    row = [0] * dm.ROWS
    for column in range(5):
        row[column] = max(min(coarse, 0x7FFF), -0x8000)
        coarse -= row[column]
    if coarse:
        raise CaseError(f"q of {value:#x} is out of reach")
    row[5] = fine
    return row


def vector_axis(matrices, lb, ub, h, periods, beta=0, rho=0, probes=()):
    params = [dm.AxisParams(list(VECTOR_P), list(lb), list(ub), list(h[period])) for period in range(periods)]
    return AxisProblem(matrices=matrices, params=params, beta=beta, rho=rho,
                       violated_rows=[], probes=list(probes))


def swing_axis(periods):
    m, p_matrix = zero_matrix(), zero_matrix()
    lb = [-0x8000] * dm.ROWS
    ub = [0x7FFF] * dm.ROWS
    probes = []
    for k, row in enumerate(SWING_ROWS):
        if row is None:
            continue
        code, low, high = row
        copy, swing = 2 * k, 2 * k + 1
        target = dm.to_signed(code, 24)
        m[swing][swing] = -COEF_ONE
        m[copy][swing] = COEF_ONE
        lb[swing], ub[swing] = low, high

        # f must keep both swings clamped, and its sign picks the bound that
        # even steps land on
        span = high - low
        y_high = dm.narrow(dm.s24(64 * high + (SWING_BETA * span >> 8)), dm.ROUND_HALF_EVEN)
        y_low = dm.narrow(dm.s24(64 * low + (-SWING_BETA * span >> 8)), dm.ROUND_HALF_EVEN)
        least = 64 * (high + y_low)
        most = 64 * (low + y_high)
        margin = (most - least) // 4
        p_matrix[swing] = exact_q(most - margin if target > 0 else least + margin)

        sign = 1 if target > 0 else -1
        p_matrix[copy] = exact_q(64 * (sign * (k + 1) - dm.narrow(target, dm.ROUND_HALF_EVEN)))
        probes += [Probe(period, "INNER", index, swing, code, dm.KIND_Z)
                   for period in range(periods) for index in PASS_INNER[2::2]]

    h = [[0] * dm.ROWS for _ in range(periods)]
    matrices = [m, zero_matrix(), zero_matrix(), p_matrix]
    return vector_axis(matrices, lb, ub, h, periods, beta=SWING_BETA, probes=probes)


def lambda_axis(periods):
    first = [0] * dm.ROWS
    second = [0] * dm.ROWS
    first[0] = first[1] = 0x8000
    probes = [Probe(0, kind, PASS_FULL[kind], row, 0x7FFFFF, dm.KIND_LAMBDA)
              for row in (0, 1) for kind in ("GPASS", "STORE_L")]
    for row, (code, late_residual, early_residual) in enumerate(LAMBDA_ROWS):
        first[row + 2] = early_residual
        second[row] = late_residual
        probes += [Probe(1, kind, PASS_SHORT[kind], row, code, dm.KIND_LAMBDA) for kind in ("GPASS", "STORE_L")]

    h = [[-r for r in residuals] for residuals in (first, second)]
    lb = [-0x8000] * dm.ROWS
    ub = [0x7FFF] * dm.ROWS
    matrices = [zero_matrix() for _ in range(dm.MATRICES)]
    return vector_axis(matrices, lb, ub, h, periods, rho=LAMBDA_RHO, probes=probes)


def tie_axis(periods):
    p_matrix = zero_matrix()
    probes = []
    for row, code in enumerate(TIE_ROWS):
        p_matrix[row] = exact_q(dm.to_signed(code, 24))
        for period in range(periods):
            probes += [Probe(period, "INNER", index, row, code, dm.KIND_Z) for index in PASS_INNER]
            probes += [Probe(period, kind, PASS_SHORT[kind], row, code, dm.KIND_Z) for kind in ("FOLD", "STORE_Z")]

    h = [[0] * dm.ROWS for _ in range(periods)]
    lb = [-0x8000] * dm.ROWS
    ub = [0x7FFF] * dm.ROWS
    matrices = [zero_matrix(), zero_matrix(), zero_matrix(), p_matrix]
    return vector_axis(matrices, lb, ub, h, periods, probes=probes)


def quiet_axis(periods):
    h = [[0] * dm.ROWS for _ in range(periods)]
    matrices = [zero_matrix() for _ in range(dm.MATRICES)]
    return vector_axis(matrices, [-0x8000] * dm.ROWS, [0x7FFF] * dm.ROWS, h, periods)


def vector_problems(periods):
    return [swing_axis(periods), lambda_axis(periods), tie_axis(periods), quiet_axis(periods)]


def vector_check(results, problems):
    for axis, problem in enumerate(problems):
        for probe in problem.probes:
            kind, values = results[probe.period].axes[axis].passes[probe.index]
            seen = dm.to_unsigned(values[probe.row], 24)
            require(kind == probe.kind and seen == probe.value,
                    f"period {probe.period} axis {axis} pass {probe.index} row {probe.row}: "
                    f"{kind} {seen:#08x}, not {probe.kind} {probe.value:#08x}")


ROUNDING_CASES = CASES + [
    Case("vectors", periods=2, early_exit=True, tol=VECTOR_TOL, styles=[],
         check=vector_check, build=vector_problems),
]

# ---------------------------------------------------------------------------
# Running a case
# ---------------------------------------------------------------------------


@dataclass
class CaseRun:
    case:     Case
    problems: list
    model:    dm.Darbuka
    ctrl:     int
    results:  list
    flags:    list


def run_case(case, rounding=dm.TRUNCATE, check=True):
    if case.build is None:
        problems = [make_axis(style, case.periods) for style in case.styles]
    else:
        problems = case.build(case.periods)

    model = dm.Darbuka(rounding)
    ctrl = dm.CTRL_RUN | (dm.CTRL_EARLY_EXIT if case.early_exit else 0)
    for axis, problem in enumerate(problems):
        model.write(dm.ADDR_BETA + 4 * axis, dm.to_unsigned(problem.beta, 16))
        model.write(dm.ADDR_RHO + 4 * axis, dm.to_unsigned(problem.rho, 16))
    model.write(dm.ADDR_TOL, dm.to_unsigned(quantize(case.tol, VALUE_ONE, "TOL"), 16))
    model.write(dm.ADDR_CTRL, ctrl)

    for axis, problem in enumerate(problems):
        if axis not in case.invalid:
            model.load_coef_set(axis, dm.pack_coef_set(problem.matrices))

    results = []
    flags = []
    for period in range(case.periods):
        frame = dm.pack_frame([problem.params[period] for problem in problems])
        results.append(model.solve(frame))
        flags.append((model.status() >> 4) & 0xFF)

    if check:
        case.check(results, problems)
    return CaseRun(case, problems, model, ctrl, results, flags)

# ---------------------------------------------------------------------------
# Files
# ---------------------------------------------------------------------------


def header(rounding):
    option = "" if rounding == dm.TRUNCATE else f" --rounding {rounding}"
    return f"// Generated by model/gen_cases.py{option} from the reference model; do not edit."


def write_hex(path, digits, words, title):
    lines = [title]
    for word in words:
        if word >> (4 * digits):
            raise ValueError(f"{path.name}: {word:#x} wider than {digits} digits")
        lines.append(f"{word:0{digits}x}")
    path.write_text("\n".join(lines) + "\n")


def write_case(run, out):
    folder = out / run.case.name
    folder.mkdir(parents=True, exist_ok=True)
    problems = run.problems
    model = run.model
    title = header(model.rounding)

    coef = []
    for problem in problems:
        coef += dm.pack_coef_set(problem.matrices)
    write_hex(folder / "coef.hex", 16, coef, title)

    frames = []
    for period in range(run.case.periods):
        frames += dm.pack_frame([problem.params[period] for problem in problems])
    write_hex(folder / "frames.hex", 16, frames, title)

    regs = [model.read(dm.ADDR_BETA + 4 * axis) for axis in range(dm.AXES)]
    regs += [model.read(dm.ADDR_RHO + 4 * axis) for axis in range(dm.AXES)]
    regs += [model.read(dm.ADDR_TOL), run.ctrl, run.case.periods]
    write_hex(folder / "regs.hex", 8, regs, title)

    write_hex(folder / "expect.hex", 12, [beat for result in run.results for beat in result.beats], title)

    # Words never stored are unknown SRAM contents, written as zero
    solution = []
    for result in run.results:
        solution += [0 if word is None else dm.to_unsigned(word, 18) for word in result.solution]
    write_hex(folder / "solution.hex", 5, solution, title)

    write_hex(folder / "flags.hex", 2, run.flags, title)

    passes = []
    for period, result in enumerate(run.results):
        for axis in result.axes:
            for number, (kind, values) in enumerate(axis.passes):
                head = period << 16 | axis.axis << 12 | dm.PASS_CODES[kind] << 8 | number
                passes += [head << 24 | dm.to_unsigned(v, 24) for v in values]
    write_hex(folder / "passes.hex", 12, passes, title)


def generate(out, rounding=dm.TRUNCATE):
    out = Path(out)
    cases = ROUNDING_CASES if rounding == dm.ROUND_HALF_EVEN else CASES
    runs = []
    for case in cases:
        run = run_case(case, rounding)
        write_case(run, out)
        runs.append(run)
    return runs


def summary(run):
    lines = []
    for period, result in enumerate(run.results):
        for axis in result.axes:
            beat = axis.beat()
            state = "skipped" if beat.skipped else (
                f"outer {beat.outer}{' early' if beat.early else ''}"
                f"{' violated' if beat.violated else ''} clips {axis.clips}"
                f" z0 {beat.z0 / VALUE_ONE:+.4f} z1 {beat.z1 / VALUE_ONE:+.4f}")
            lines.append(f"{run.case.name:9s} period {period} axis {axis.axis}: {state}")
    return lines


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the testbench cases.")
    parser.add_argument("--rounding", choices=dm.ROUNDING_MODES, default=dm.TRUNCATE,
                        help="narrowing of the vector register file")
    parser.add_argument("--out", help="case folder (tests/cases, or tests/cases/round when rounding)")
    parser.add_argument("--verbose", action="store_true", help="print the beat of every axis")
    args = parser.parse_args(argv)
    out = args.out or ("tests/cases" if args.rounding == dm.TRUNCATE else "tests/cases/round")

    try:
        runs = generate(out, args.rounding)
    except CaseError as error:
        print(f"gen_cases: {error}", file=sys.stderr)
        return 1
    for run in runs:
        if args.verbose:
            print("\n".join(summary(run)))
        print(f"{run.case.name}: {run.case.periods} periods written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
