# ===========================================================================
# test_model.py - tests of the reference model and generated cases
# ===========================================================================

from pathlib import Path

import numpy as np
import pytest

import darbuka_model as dm
import gen_cases
import gen_coef_load_cases
import gen_f_extra_cases

ROWS      = dm.ROWS
ONE       = 1 << 12
COEF_ONE  = 1 << 14
CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"


def diagonal(value):
    return [[value if i == j else 0 for j in range(ROWS)] for i in range(ROWS)]


def filled(value):
    return [[value] * ROWS for _ in range(ROWS)]


def params(p=0, lb=-0x8000, ub=0x7FFF, h=0x7FFF):
    return dm.AxisParams([p] * ROWS, [lb] * ROWS, [ub] * ROWS, [h] * ROWS)


def solve(matrices, axis_params, beta=0, rho=0, tol=0, early_exit=False, z_start=None, lam_start=None):
    return dm.solve_axis(0, matrices, axis_params, beta, rho, tol, early_exit,
                         z_start or [0] * ROWS, lam_start or [0] * ROWS)


def outer_iterates(result):
    """z after each outer iteration, from the last INNER before each GPASS."""
    kinds = [kind for kind, _ in result.passes]
    return [result.passes[i - 1][1] for i, kind in enumerate(kinds) if kind == "GPASS"]

# ---------------------------------------------------------------------------
# Scalar problem
# ---------------------------------------------------------------------------
# H = 1, a = 0.5, c = -2, constraint z <= 1 and rho = 0.5 give M = 0.5,
# q = -a c = 1, G = 1, h = 1 and G' = -a G^T = -0.5. A box of +-4 holds the
# diverging run at z = 4.

SCALAR = {"m": [[0.5]], "g": [[1.0]], "q": [1.0], "lb": [-4.0], "ub": [4.0],
          "h": [1.0], "beta": 0.0, "rho": 0.5}


def test_scalar_fold_converges():
    run = dm.float_solve(g_fold=[[-0.5]], **SCALAR)
    assert [z[0] for z in run["history"]] == pytest.approx([2.0, 1.5, 1.25, 1.125], abs=0.01)
    assert run["violated"] and run["outer"] == 4

    long_run = dm.float_solve(g_fold=[[-0.5]], outer_max=60, **SCALAR)
    assert long_run["z"][0] == pytest.approx(1.0, abs=1e-3)
    assert long_run["lam"][0] == pytest.approx(1.0, abs=1e-3)


def test_scalar_wrong_fold_sign_diverges():
    # G' = G^T
    run = dm.float_solve(g_fold=[[1.0]], tol=0.0625, early_exit=True, **SCALAR)
    assert [z[0] for z in run["history"]] == pytest.approx([2.0, 3.0, 4.0, 4.0], abs=0.01)
    assert run["violated"] and not run["early"] and run["outer"] == 4
    assert run["residual"][0] == pytest.approx(3.0, abs=0.01)


def test_scalar_fixed_point():
    matrices = [diagonal(COEF_ONE // 2), diagonal(COEF_ONE), diagonal(-COEF_ONE // 2), diagonal(-COEF_ONE // 2)]
    result = solve(matrices, params(p=-2 * ONE, lb=-4 * ONE, ub=4 * ONE, h=ONE), rho=COEF_ONE // 2)
    iterates = [z[0] / (ONE << 6) for z in outer_iterates(result)]
    assert iterates == pytest.approx([2.0, 1.5, 1.25, 1.125], abs=0.005)
    assert result.z == [result.z[0]] * ROWS
    assert result.lam[0] / ONE == pytest.approx(0.9375, abs=0.002)
    assert result.violated and result.outer == 4 and not result.early


@pytest.mark.parametrize("tol, outer, early, violated", [(0x600, 3, True, False),
                                                         (0x300, 4, False, False),
                                                         (0x100, 4, False, True)])
def test_scalar_exit_decision(tol, outer, early, violated):
    # Residuals after the GPASSes are about 1, 0.5, 0.25 and 0.125; a flag
    # that clears only after the fourth is not an early exit
    matrices = [diagonal(COEF_ONE // 2), diagonal(COEF_ONE), diagonal(-COEF_ONE // 2), diagonal(-COEF_ONE // 2)]
    result = solve(matrices, params(p=-2 * ONE, lb=-4 * ONE, ub=4 * ONE, h=ONE), rho=COEF_ONE // 2,
                   tol=tol, early_exit=True)
    assert (result.outer, result.early, result.violated) == (outer, early, violated)

# ---------------------------------------------------------------------------
# Round-half-even narrowing
# ---------------------------------------------------------------------------
# 0x7FFFDF: 0x1FFFF rest 0x1F, below half            -> 0x1FFFF
# 0x7FFFE0: 0x1FFFF rest 0x20, half, odd, but limit  -> 0x1FFFF
# 0x7FFFFF: 0x1FFFF rest 0x3F, above half, limit     -> 0x1FFFF
# 0x800000: 0x20000 rest 0                           -> 0x20000
# 0x800021 (-0x7FFFDF): 0x20000 rest 0x21, above     -> 0x20001
# 0x800020 (-0x7FFFE0): 0x20000 rest 0x20, half, even -> 0x20000
# 0x800001 (-0x7FFFFF): 0x20000 rest 0x01, below     -> 0x20000
# -0x800000 wraps to 0x800000 in 24 bits             -> 0x20000

RHE_VECTORS = [
    (0x7FFFDF, 0x1FFFF),
    (0x7FFFE0, 0x1FFFF),
    (0x7FFFFF, 0x1FFFF),
    (0x800000, 0x20000),
    (-0x7FFFDF, 0x20001),
    (-0x7FFFE0, 0x20000),
    (-0x7FFFFF, 0x20000),
    (-0x800000, 0x20000),
    (0x000020, 0x00000),
    (0x000060, 0x00002),
    (0x00005F, 0x00001),
    (-0x000020, 0x00000),
    (-0x000060, 0x3FFFE),
]


@pytest.mark.parametrize("result24, expected", RHE_VECTORS)
def test_narrow_rhe_sat(result24, expected):
    assert dm.to_unsigned(dm.narrow_rhe_sat(dm.to_unsigned(result24, 24)), 18) == expected
    assert dm.narrow_rhe_sat(result24) == dm.to_signed(expected, 18)

# ---------------------------------------------------------------------------
# Narrowing in both modes
# ---------------------------------------------------------------------------
# 24-bit result, then the 18-bit value after truncation and after
# round-half-even; ties are marked with the parity of the kept value.

NARROWING_VECTORS = [
    # positive limit
    (0x7FFFDF, 0x1FFFF, 0x1FFFF),
    (0x7FFFE0, 0x1FFFF, 0x1FFFF),   # tie, odd, held at the limit
    (0x7FFFFF, 0x1FFFF, 0x1FFFF),
    (0x7FFF9F, 0x1FFFE, 0x1FFFE),
    (0x7FFFA0, 0x1FFFE, 0x1FFFE),   # tie, even
    (0x7FFFA1, 0x1FFFE, 0x1FFFF),
    (0x7FFF5F, 0x1FFFD, 0x1FFFD),
    (0x7FFF60, 0x1FFFD, 0x1FFFE),   # tie, odd
    (0x7FFF61, 0x1FFFD, 0x1FFFE),
    # negative limit
    (0x800000, 0x20000, 0x20000),
    (0x800001, 0x20000, 0x20000),
    (0x80001F, 0x20000, 0x20000),
    (0x800020, 0x20000, 0x20000),   # tie, even
    (0x800021, 0x20000, 0x20001),
    (0x80005F, 0x20001, 0x20001),
    (0x800060, 0x20001, 0x20002),   # tie, odd
    (0x800061, 0x20001, 0x20002),
    # around zero
    (0x000000, 0x00000, 0x00000),
    (0x00001F, 0x00000, 0x00000),
    (0x000020, 0x00000, 0x00000),   # tie, even
    (0x000021, 0x00000, 0x00001),
    (0x00005F, 0x00001, 0x00001),
    (0x000060, 0x00001, 0x00002),   # tie, odd
    (0x000061, 0x00001, 0x00002),
    (0xFFFFFF, 0x3FFFF, 0x00000),
    (0xFFFFE1, 0x3FFFF, 0x00000),
    (0xFFFFE0, 0x3FFFF, 0x00000),   # tie, odd
    (0xFFFFDF, 0x3FFFF, 0x3FFFF),
    (0xFFFFA1, 0x3FFFE, 0x3FFFF),
    (0xFFFFA0, 0x3FFFE, 0x3FFFE),   # tie, even
    (0xFFFF9F, 0x3FFFE, 0x3FFFE),
    # ends of the z range
    (0x1FFFA0, 0x07FFE, 0x07FFE),   # tie, even
    (0x1FFF60, 0x07FFD, 0x07FFE),   # tie, odd
    (0xE00060, 0x38001, 0x38002),   # tie, odd
    (0xE00020, 0x38000, 0x38000),   # tie, even
]


@pytest.mark.parametrize("result24, truncated, rounded", NARROWING_VECTORS)
def test_narrow_modes(result24, truncated, rounded):
    signed = dm.to_signed(result24, 24)
    for value in (result24, signed):
        assert dm.to_unsigned(dm.narrow(value), 18) == truncated
        assert dm.to_unsigned(dm.narrow(value, dm.TRUNCATE), 18) == truncated
        assert dm.to_unsigned(dm.narrow(value, dm.ROUND_HALF_EVEN), 18) == rounded
    assert dm.narrow(signed) == signed >> 6


def test_rounding_mode_choice():
    assert dm.Darbuka().rounding == dm.TRUNCATE
    with pytest.raises(ValueError):
        dm.narrow(0, "nearest")
    with pytest.raises(ValueError):
        dm.Darbuka("nearest")


def test_rounding_reaches_the_solution():
    # p = 0x60 / 64 LSB leaves every collected z on a tie with an odd kept bit
    matrices = [filled(0), filled(0), filled(0), diagonal(0x100)]
    truncated = solve(matrices, params(p=0x60))
    rounded = dm.solve_axis(0, matrices, params(p=0x60), 0, 0, 0, False, [0] * ROWS, [0] * ROWS,
                            rounding=dm.ROUND_HALF_EVEN)
    assert truncated.passes == rounded.passes
    assert truncated.z == [1] * ROWS
    assert rounded.z == [2] * ROWS

# ---------------------------------------------------------------------------
# Operators
# ---------------------------------------------------------------------------


def test_operators():
    assert dm.s24(0x800000) == 0x7FFFFF
    assert dm.s24(-0x800001) == -0x800000
    assert dm.s18(0x20000) == 0x1FFFF
    assert dm.s18(-0x20001) == -0x20000
    assert dm.narrow_acc(-1) == -1
    assert dm.narrow_acc(-256) == -1
    assert dm.narrow_acc(-257) == -2
    assert dm.narrow_acc(1 << 40) == 0x7FFFFF
    assert dm.narrow(-1) == -1
    assert dm.narrow(-64) == -1
    assert dm.narrow(-65) == -2
    assert dm.narrow(0x7FFFFF) == 0x1FFFF
    assert dm.clamp(0, 0x10, 0x20) == 0x400
    assert dm.clamp(0x900, 0x10, 0x20) == 0x800
    assert dm.clamp(0x600, 0x10, 0x20) == 0x600
    assert dm.clamp(0, 0x20, 0x10) == 0x800
    assert dm.clamp(0x10000, 0x20, 0x10) == 0x800


def test_floor_shifts_in_passes():
    # One coefficient of -1 LSB on p = 1 LSB leaves acc = -1, so q = -1
    # and the stored z is -1 where a truncating shift would give 0.
    p_matrix = [[-1] + [0] * (ROWS - 1) for _ in range(ROWS)]
    matrices = [filled(0), diagonal(COEF_ONE), filled(0), p_matrix]
    result = solve(matrices, params(p=1))
    assert result.passes[2][1] == [-1] * ROWS
    assert result.z == [-1] * ROWS
    assert result.residual == [-1 - 0x7FFF] * ROWS


@pytest.mark.parametrize("beta, y_next", [(0x7FFF, 0x7FFFFF),
                                          (0x0400, (0x7FFF << 6) + ((0x0400 * 0x1FFFF) >> 8))])
def test_saturation_in_passes(beta, y_next):
    matrices = [filled(0), filled(COEF_ONE), filled(0), filled(0x7FFF)]
    lowest = -(1 << 17)
    result = solve(matrices, params(p=0x7FFF, h=-0x8000), beta=beta, rho=0x7FFF,
                   z_start=[lowest] * ROWS)
    kinds = [kind for kind, _ in result.passes]
    assert kinds[:3] == ["PRED", "FOLD", "INNER"]

    # z+ = ub, D saturates at 0x1FFFF, then y+ at the 24-bit limit for a
    # large beta and inside the range for a small one
    assert result.passes[1][1] == [lowest << 6] * ROWS
    assert result.passes[2][1] == [y_next] * ROWS
    assert result.z == [0x7FFF] * ROWS

    # Residual and multiplier at their limits
    assert result.residual == [0x1FFFF] * ROWS
    assert result.lam == [0x1FFFF] * ROWS
    assert result.clips > 0


def test_clamp_with_lb_above_ub():
    matrices = [filled(0), filled(0), filled(0), filled(0)]
    result = solve(matrices, params(lb=0x1000, ub=-0x1000))
    assert result.z == [0x1000] * ROWS


def test_tolerance_is_strict():
    # z = 0 and h = -0x100 give a residual of exactly 0x100 on every row
    matrices = [filled(0), diagonal(COEF_ONE), filled(0), filled(0)]
    level = solve(matrices, params(h=-0x100), tol=0x100, early_exit=True)
    assert level.residual == [0x100] * ROWS
    assert level.early and not level.violated and level.outer == 1
    above = solve(matrices, params(h=-0x100), tol=0xFF, early_exit=True)
    assert above.violated and not above.early and above.outer == 4


def test_lambda_never_negative():
    matrices = [filled(0), diagonal(COEF_ONE), filled(0), filled(0)]
    result = solve(matrices, params(h=ONE), rho=COEF_ONE, lam_start=[ONE // 2] * ROWS)
    first_gpass = next(values for kind, values in result.passes if kind == "GPASS")
    assert first_gpass == [0] * ROWS
    assert result.residual == [-ONE] * ROWS
    assert result.lam == [0] * ROWS
    assert not result.violated

# ---------------------------------------------------------------------------
# Stream and beat formats
# ---------------------------------------------------------------------------


def test_coef_set_layout():
    matrices = [[[((code * 97 + row * 31 + col) % 65536) - 32768 for col in range(ROWS)]
                 for row in range(ROWS)] for code in range(dm.MATRICES)]
    beats = dm.pack_coef_set(matrices)
    assert len(beats) == dm.SET_BEATS
    assert dm.unpack_coef_set(beats) == matrices

    # G row 3 column 5: bank 1, pair 2, row 2b+1 and column 2k+1
    word = beats[64 * 1 + 16 * dm.MATRIX_G + 2]
    assert dm.to_signed(word >> 48, 16) == matrices[dm.MATRIX_G][3][5]
    assert dm.to_signed(word, 16) == matrices[dm.MATRIX_G][2][4]


def test_frame_layout():
    axes = [dm.AxisParams([axis * 100 + i for i in range(ROWS)],
                          [-axis - i for i in range(ROWS)],
                          [axis + i for i in range(ROWS)],
                          [1000 * axis - i for i in range(ROWS)]) for axis in range(dm.AXES)]
    beats = dm.pack_frame(axes)
    assert len(beats) == dm.FRAME_BEATS
    assert dm.unpack_frame(beats) == axes

    # Axis 1: p[5] in beat 33 bits 31:16, entry 1 lb in beat 40 bits 63:48
    assert dm.to_signed(beats[32 + 1] >> 16, 16) == 105
    assert dm.to_signed(beats[32 + 8] >> 48, 16) == -2
    assert dm.to_signed(beats[32 + 9], 16) == 2


def test_output_beat_layout():
    beat = dm.OutputBeat(z0=-1, z1=0x1FFFF, axis=3, skipped=False, violated=True, early=True, outer=3)
    word = dm.pack_output(beat)
    assert word == 0x3FFFF | 0x1FFFF << 18 | 3 << 36 | 1 << 39 | 1 << 40 | 2 << 41
    assert word >> 43 == 0
    assert dm.unpack_output(word) == beat

# ---------------------------------------------------------------------------
# Block behaviour
# ---------------------------------------------------------------------------


def block(axes_loaded, early_exit=False, tol=0):
    model = dm.Darbuka()
    problem = gen_cases.make_axis(gen_cases.AxisStyle(seed=7), 2)
    for axis in range(dm.AXES):
        model.write(dm.ADDR_BETA + 4 * axis, problem.beta)
        model.write(dm.ADDR_RHO + 4 * axis, problem.rho)
    model.write(dm.ADDR_TOL, dm.to_unsigned(tol, 16))
    model.write(dm.ADDR_CTRL, dm.CTRL_RUN | (dm.CTRL_EARLY_EXIT if early_exit else 0))
    for axis in axes_loaded:
        model.load_coef_set(axis, dm.pack_coef_set(problem.matrices))
    frames = [dm.pack_frame([problem.params[period]] * dm.AXES) for period in range(2)]
    return model, frames


def test_warm_start_shift():
    model, frames = block(range(dm.AXES))
    first = model.solve(frames[0])
    second = model.solve(frames[1])
    for axis in range(dm.AXES):
        stored_z = first.axes[axis].z
        stored_lam = first.axes[axis].lam
        expected_z = stored_z[2:] + stored_z[30:]
        expected_lam = stored_lam[2:] + stored_lam[30:]

        # PRED collects the loaded lambda and FOLD the loaded z
        passes = second.axes[axis].passes
        assert passes[0][1] == [v << 6 for v in expected_lam]
        assert passes[1][1] == [v << 6 for v in expected_z]

    # The first solve starts cold
    assert first.axes[0].passes[1][1] == [0] * ROWS


def test_solution_window():
    model, frames = block(range(dm.AXES))
    result = model.solve(frames[0])
    lam = result.axes[2].lam
    z = result.axes[2].z
    assert any(v > 0 for v in lam)
    assert model.read(dm.ADDR_SOLUTION + 4 * (2 << 6 | 1 << 5 | 7)) == dm.to_unsigned(lam[7], 32)
    assert model.read(dm.ADDR_SOLUTION + 4 * (2 << 6 | 0 << 5 | 0)) == dm.to_unsigned(z[0], 32)
    assert model.read(dm.ADDR_STATUS) == 0xFF0
    assert model.read(dm.ADDR_SOLVES) == 1


def test_skip():
    model, frames = block([0, 1, 3])
    result = model.solve(frames[0])
    beats = [dm.unpack_output(word) for word in result.beats]
    assert [beat.skipped for beat in beats] == [False, False, True, False]
    assert beats[2] == dm.OutputBeat(z0=0, z1=0, axis=2, skipped=True, violated=False, early=False, outer=1)
    assert result.axes[2].passes == []
    assert result.solution[2 << 6:3 << 6] == [None] * 64
    assert model.sol_valid == [True, True, False, True]

    # A set cut short clears both flags, so that axis is skipped and
    # a later whole set makes it start cold
    model.load_coef_set(1, dm.pack_coef_set(gen_cases.make_axis(gen_cases.AxisStyle(seed=7), 1).matrices)[:100])
    assert model.coef_valid[1] is False and model.sol_valid[1] is False
    assert model.read(dm.ADDR_ERROR) == dm.ERROR_COEF_SHORT
    result = model.solve(frames[1])
    assert [dm.unpack_output(word).skipped for word in result.beats] == [False, True, True, False]
    model.load_coef_set(1, dm.pack_coef_set(gen_cases.make_axis(gen_cases.AxisStyle(seed=7), 1).matrices))
    result = model.solve(frames[1])
    assert result.axes[1].passes[1][1] == [0] * ROWS
    assert result.axes[3].passes[1][1] != [0] * ROWS


def test_early_exit():
    model, frames = block(range(dm.AXES), early_exit=True, tol=0x7FFF)
    early = model.solve(frames[0]).axes[0]
    assert early.early and not early.violated and early.outer == 1
    assert [kind for kind, _ in early.passes] == ["PRED", "FOLD"] + ["INNER"] * 10 + ["GPASS", "FOLD", "STORE_Z", "STORE_L"]

    # The abandoned FOLD leaves the state of the first outer iteration
    model, frames = block(range(dm.AXES), early_exit=False, tol=0x7FFF)
    full = model.solve(frames[0]).axes[0]
    assert not full.early and full.outer == 4 and len(full.passes) == 51
    assert early.z == [dm.narrow(v) for v in full.passes[11][1]]
    assert early.lam == [dm.narrow(v) for v in full.passes[12][1]]

    # A flag that never clears keeps the axis to four outer iterations
    model, frames = block(range(dm.AXES), early_exit=True, tol=-0x8000)
    stubborn = model.solve(frames[0]).axes[0]
    assert stubborn.violated and not stubborn.early and stubborn.outer == 4


def test_frame_length_errors():
    model, frames = block(range(dm.AXES))
    assert model.solve(frames[0][:127]) is None
    assert model.solve(frames[0] + [0]) is None
    assert model.read(dm.ADDR_ERROR) == dm.ERROR_FRAME_SHORT | dm.ERROR_FRAME_LONG
    model.write(dm.ADDR_ERROR, dm.ERROR_FRAME_SHORT)
    assert model.read(dm.ADDR_ERROR) == dm.ERROR_FRAME_LONG
    assert model.solves == 0

# ---------------------------------------------------------------------------
# Fixed point against floating point
# ---------------------------------------------------------------------------
# Within 16 LSB of the 12-bit fraction (0.004) on z and lambda; the
# narrowing truncation alone accounts for a few LSB of bias.

FLOAT_TOLERANCE = 16 / ONE


def float_problem(problem, period=0):
    m, g, g_fold, p_matrix = (np.array(x) / COEF_ONE for x in problem.matrices)
    values = problem.params[period]
    return {"m": m, "g": g, "g_fold": g_fold,
            "q": p_matrix @ (np.array(values.p) / ONE),
            "lb": np.array(values.lb) / ONE, "ub": np.array(values.ub) / ONE,
            "h": np.array(values.h) / ONE,
            "beta": problem.beta / COEF_ONE, "rho": problem.rho / COEF_ONE}


@pytest.mark.parametrize("seed", [11, 12, 13])
def test_fixed_point_tracks_float(seed):
    problem = gen_cases.make_axis(gen_cases.AxisStyle(seed=seed), 1)
    fixed = solve(problem.matrices, problem.params[0], beta=problem.beta, rho=problem.rho)
    assert fixed.clips == 0
    reference = float_problem(problem)
    floating = dm.float_solve(**reference)

    assert np.abs(np.array(fixed.z) / ONE - floating["z"]).max() < FLOAT_TOLERANCE
    assert np.abs(np.array(fixed.lam) / ONE - floating["lam"]).max() < FLOAT_TOLERANCE
    for fixed_z, float_z in zip(outer_iterates(fixed), floating["history"]):
        assert np.abs(np.array(fixed_z) / (ONE << 6) - float_z).max() < FLOAT_TOLERANCE

    # The long floating-point run meets the optimality conditions, and the
    # four fixed-point outer iterations approach that optimum
    optimum = dm.float_solve(outer_max=400, **reference)
    assert optimum["residual"].max() < 1e-3
    assert np.abs(optimum["lam"] * optimum["residual"]).max() < 1e-3
    assert (optimum["lam"] > 1e-3).any()
    distances = [np.abs(np.array(z) / (ONE << 6) - optimum["z"]).max() for z in outer_iterates(fixed)]
    assert all(later < earlier for earlier, later in zip(distances, distances[1:]))

# ---------------------------------------------------------------------------
# Generated cases
# ---------------------------------------------------------------------------


def test_cases_match_generator(tmp_path):
    gen_cases.generate(tmp_path)
    gen_cases.generate(tmp_path / "round", dm.ROUND_HALF_EVEN)
    gen_f_extra_cases.generate(tmp_path / "f_extra")
    gen_coef_load_cases.generate(tmp_path / "coef_load")
    names = sorted(p.relative_to(tmp_path) for p in tmp_path.rglob("*.hex"))
    committed = sorted(p.relative_to(CASES_DIR) for p in CASES_DIR.rglob("*.hex"))
    assert names and names == committed
    for name in names:
        assert (tmp_path / name).read_text() == (CASES_DIR / name).read_text(), f"{name} differs"


def test_case_files_read_back():
    frames = read_hex(CASES_DIR / "workload" / "frames.hex")
    expect = read_hex(CASES_DIR / "workload" / "expect.hex")
    regs = read_hex(CASES_DIR / "workload" / "regs.hex")
    assert len(regs) == 11 and regs[10] == 4
    assert len(frames) == 4 * dm.FRAME_BEATS and len(expect) == 4 * dm.AXES

    model = dm.Darbuka()
    coef = read_hex(CASES_DIR / "workload" / "coef.hex")
    for axis in range(dm.AXES):
        model.load_coef_set(axis, coef[dm.SET_BEATS * axis:dm.SET_BEATS * (axis + 1)])
        model.write(dm.ADDR_BETA + 4 * axis, regs[axis])
        model.write(dm.ADDR_RHO + 4 * axis, regs[4 + axis])
    model.write(dm.ADDR_TOL, regs[8])
    model.write(dm.ADDR_CTRL, regs[9])
    beats = []
    for period in range(4):
        beats += model.solve(frames[dm.FRAME_BEATS * period:dm.FRAME_BEATS * (period + 1)]).beats
    assert beats == expect


def unguarded_rhe(result24):
    value = dm.to_signed(result24, 24)
    dropped = value & 0x3F
    up = dropped > 0x20 or (dropped == 0x20 and value >> 6 & 1)
    return dm.to_signed((value >> 6) + up, 18)


def test_vector_case_covers_narrowing_vectors():
    probed = {probe.value for problem in gen_cases.vector_problems(2) for probe in problem.probes}
    assert {result24 for result24, _, _ in NARROWING_VECTORS} - {0} <= probed


def test_vector_case_shows_rounding(monkeypatch):
    case = next(case for case in gen_cases.ROUNDING_CASES if case.name == "vectors")
    rounded = gen_cases.run_case(case, dm.ROUND_HALF_EVEN)
    truncated = gen_cases.run_case(case, dm.TRUNCATE, check=False)
    with monkeypatch.context() as patch:
        patch.setattr(dm, "narrow_rhe_sat", unguarded_rhe)
        wrapped = gen_cases.run_case(case, dm.ROUND_HALF_EVEN, check=False)

    # Each probed value is shown by a stored word. y of a swinging row shows
    # in the row above it, which copies it in the last inner pass.
    shown = set()
    for axis, problem in enumerate(rounded.problems):
        for probe in problem.probes:
            row = probe.row - 1 if axis == 0 else probe.row
            shown.add((probe.period, dm.solution_address(axis, probe.port_kind, row), probe.value))

    checked = {"truncate": 0, "guard": 0}
    for period, address, value in shown:
        word = rounded.results[period].solution[address]
        if dm.narrow(value) != dm.narrow(value, dm.ROUND_HALF_EVEN):
            assert truncated.results[period].solution[address] != word
            checked["truncate"] += 1
        if 0x7FFFE0 <= value <= 0x7FFFFF:
            assert wrapped.results[period].solution[address] != word
            checked["guard"] += 1
    assert checked == {"truncate": 40, "guard": 9}

    # Outputs that truncation changes, beats included
    assert rounded.results[0].beats != truncated.results[0].beats
    assert [result.beats for result in rounded.results] != [result.beats for result in wrapped.results]

    # The crafted values themselves need round-half-even upstream
    with pytest.raises(gen_cases.CaseError):
        gen_cases.run_case(case, dm.TRUNCATE)


def read_hex(path):
    lines = path.read_text().splitlines()
    assert lines[0].startswith("// Generated by model/gen_cases.py")
    return [int(line, 16) for line in lines[1:]]
