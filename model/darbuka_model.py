# ===========================================================================
# darbuka_model.py - bit-exact reference model of Darbuka-MPC
# ===========================================================================

from dataclasses import dataclass, field

# ---------------------------------------------------------------------------
# Sizes and codes
# ---------------------------------------------------------------------------

AXES        = 4
ROWS        = 32
BANKS       = 16
PAIRS       = 16
MATRICES    = 4
SET_BEATS   = 1024
FRAME_BEATS = 128
AXIS_BEATS  = 32
P_BEATS     = 8
OUTER_MAX   = 4
INNER_COUNT = 10

MATRIX_M    = 0
MATRIX_G    = 1
MATRIX_GT   = 2
MATRIX_P    = 3

KIND_Z      = 0
KIND_LAMBDA = 1

TRUNCATE        = "truncate"
ROUND_HALF_EVEN = "round_half_even"
ROUNDING_MODES  = (TRUNCATE, ROUND_HALF_EVEN)

PASS_CODES = {"PRED": 0, "FOLD": 1, "INNER": 2, "GPASS": 3, "STORE_Z": 4, "STORE_L": 5}

ADDR_ID         = 0x000
ADDR_CTRL       = 0x004
ADDR_STATUS     = 0x008
ADDR_ERROR      = 0x00C
ADDR_TOL        = 0x010
ADDR_SOLVES     = 0x014
ADDR_AXIS_FLAGS = 0x018
ADDR_BETA       = 0x020
ADDR_RHO        = 0x030
ADDR_SOLUTION   = 0x800

ID_VALUE        = 0x4D504301

CTRL_RUN        = 1 << 0
CTRL_EARLY_EXIT = 1 << 1
CTRL_COEF_EN    = 1 << 2
CTRL_MASK       = 0x37

ERROR_FRAME_SHORT = 1 << 0
ERROR_FRAME_LONG  = 1 << 1
ERROR_COEF_SHORT  = 1 << 2
ERROR_COEF_LONG   = 1 << 3

# ---------------------------------------------------------------------------
# Operators
# ---------------------------------------------------------------------------


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return min(max(value, low), high)


def s24(value):
    return saturate(value, 24)


def s18(value):
    return saturate(value, 18)


def narrow_acc(acc):
    return s24(acc >> 8)


def clamp(value, lb, ub):
    value = min(value, ub << 6)
    return max(value, lb << 6)


def narrow(result, rounding=TRUNCATE):
    """A 24-bit result narrowed to 18 bits as the vector register file does."""
    if rounding == TRUNCATE:
        return to_signed(result, 24) >> 6
    if rounding == ROUND_HALF_EVEN:
        return narrow_rhe_sat(result)
    raise ValueError(f"unknown rounding {rounding!r}")


def narrow_rhe_sat(result24):
    """Round-half-even narrowing of a 24-bit result to 18 bits."""
    value = to_signed(result24, 24)
    truncated = value >> 6
    dropped = value & 0x3F
    round_up = dropped > 0x20 or (dropped == 0x20 and truncated & 1)

    # The increment is suppressed at the positive limit, so the 18-bit
    # adder never wraps 0x1FFFF to the most negative value.
    if round_up and truncated != (1 << 17) - 1:
        truncated += 1
    return truncated


def check_range(value, bits, what):
    if value != saturate(value, bits):
        raise ValueError(f"{what} {value} does not fit {bits} signed bits")
    return value

# ---------------------------------------------------------------------------
# Coefficient stream
# ---------------------------------------------------------------------------


def pack_coef_set(matrices):
    """Beats of one axis set from the four 32 x 32 matrices (codes 0 to 3)."""
    beats = []
    for bank in range(BANKS):
        row0, row1 = 2 * bank, 2 * bank + 1
        for code in range(MATRICES):
            matrix = matrices[code]
            for pair in range(PAIRS):
                col0, col1 = 2 * pair, 2 * pair + 1
                elements = (matrix[row0][col0], matrix[row0][col1],
                            matrix[row1][col0], matrix[row1][col1])
                word = 0
                for slot, element in enumerate(elements):
                    check_range(element, 16, "coefficient")
                    word |= to_unsigned(element, 16) << (16 * slot)
                beats.append(word)
    return beats


def unpack_coef_set(beats):
    matrices = [[[0] * ROWS for _ in range(ROWS)] for _ in range(MATRICES)]
    for index, word in enumerate(beats):
        bank, within = divmod(index, 64)
        code, pair = divmod(within, PAIRS)
        row0, row1 = 2 * bank, 2 * bank + 1
        col0, col1 = 2 * pair, 2 * pair + 1
        matrix = matrices[code]
        matrix[row0][col0] = to_signed(word, 16)
        matrix[row0][col1] = to_signed(word >> 16, 16)
        matrix[row1][col0] = to_signed(word >> 32, 16)
        matrix[row1][col1] = to_signed(word >> 48, 16)
    return matrices

# ---------------------------------------------------------------------------
# Parameter frame
# ---------------------------------------------------------------------------


@dataclass
class AxisParams:
    p:  list
    lb: list
    ub: list
    h:  list


def pack_frame(axes):
    """128 beats from four AxisParams of 16-bit signed values."""
    beats = []
    for params in axes:
        for word_index in range(P_BEATS):
            word = 0
            for slot in range(4):
                element = check_range(params.p[4 * word_index + slot], 16, "p")
                word |= to_unsigned(element, 16) << (16 * slot)
            beats.append(word)

        entries = 0
        for row in range(ROWS):
            lb = to_unsigned(check_range(params.lb[row], 16, "lb"), 16)
            ub = to_unsigned(check_range(params.ub[row], 16, "ub"), 16)
            h = to_unsigned(check_range(params.h[row], 16, "h"), 16)
            entries |= (h << 32 | ub << 16 | lb) << (48 * row)
        for word_index in range(AXIS_BEATS - P_BEATS):
            beats.append((entries >> (64 * word_index)) & (2**64 - 1))
    return beats


def unpack_frame(beats):
    if len(beats) != FRAME_BEATS:
        raise ValueError(f"frame of {len(beats)} beats")
    axes = []
    for axis in range(AXES):
        axis_beats = beats[AXIS_BEATS * axis:AXIS_BEATS * (axis + 1)]
        p = [to_signed(axis_beats[k // 4] >> (16 * (k % 4)), 16) for k in range(ROWS)]

        entries = 0
        for word_index, word in enumerate(axis_beats[P_BEATS:]):
            entries |= word << (64 * word_index)
        lb, ub, h = [], [], []
        for row in range(ROWS):
            entry = entries >> (48 * row)
            lb.append(to_signed(entry, 16))
            ub.append(to_signed(entry >> 16, 16))
            h.append(to_signed(entry >> 32, 16))
        axes.append(AxisParams(p, lb, ub, h))
    return axes

# ---------------------------------------------------------------------------
# Output beat
# ---------------------------------------------------------------------------


@dataclass
class OutputBeat:
    z0:       int
    z1:       int
    axis:     int
    skipped:  bool = False
    violated: bool = False
    early:    bool = False
    outer:    int = 1


def pack_output(beat):
    word = to_unsigned(beat.z0, 18)
    word |= to_unsigned(beat.z1, 18) << 18
    word |= beat.axis << 36
    word |= int(beat.skipped) << 38
    word |= int(beat.violated) << 39
    word |= int(beat.early) << 40
    word |= (beat.outer - 1) << 41
    return word


def unpack_output(word):
    return OutputBeat(z0=to_signed(word, 18),
                      z1=to_signed(word >> 18, 18),
                      axis=(word >> 36) & 3,
                      skipped=bool(word >> 38 & 1),
                      violated=bool(word >> 39 & 1),
                      early=bool(word >> 40 & 1),
                      outer=((word >> 41) & 3) + 1)

# ---------------------------------------------------------------------------
# Solver of one axis
# ---------------------------------------------------------------------------


@dataclass
class AxisResult:
    axis:      int
    skipped:   bool
    violated:  bool = False
    early:     bool = False
    outer:     int = 1
    z:         list = field(default_factory=lambda: [0] * ROWS)
    lam:       list = field(default_factory=lambda: [0] * ROWS)
    residual:  list = field(default_factory=lambda: [0] * ROWS)
    passes:    list = field(default_factory=list)
    clips:     int = 0

    def beat(self):
        return OutputBeat(self.z[0], self.z[1], self.axis, self.skipped,
                          self.violated, self.early, self.outer)


def solve_axis(axis, matrices, params, beta, rho, tol, early_exit, z_start, lam_start,
               rounding=TRUNCATE):
    """One axis from LOAD to STORE_L, with 18-bit warm start vectors."""
    m, g, g_fold, p_matrix = matrices
    result = AxisResult(axis=axis, skipped=False)
    clips = 0

    def sat(value, bits):
        nonlocal clips
        limited = saturate(value, bits)
        clips += limited != value
        return limited

    def n_acc(acc):
        return sat(acc >> 8, 24)

    def dot(matrix, vector):
        return [sum(a * b for a, b in zip(row, vector)) for row in matrix]

    def collect(kind, values):
        result.passes.append((kind, list(values)))
        return [narrow(v, rounding) for v in values]

    def fold(broadcast):
        acc = dot(g_fold, broadcast)
        return [sat(q[r] + n_acc(acc[r]), 24) for r in range(ROWS)]

    # LOAD
    z = [v << 6 for v in z_start]
    lam = [v << 6 for v in lam_start]

    # PRED
    acc = dot(p_matrix, params.p)
    q = [n_acc(a) for a in acc]
    broadcast = collect("PRED", lam)

    # FOLD
    f = fold(broadcast)
    broadcast = collect("FOLD", z)

    outer = 0
    while True:
        # INNER
        for step in range(INNER_COUNT):
            acc = dot(m, broadcast)
            collected = []
            for r in range(ROWS):
                z_next = clamp(sat(n_acc(acc[r]) + f[r], 24), params.lb[r], params.ub[r])
                delta = sat((z_next - z[r]) >> 6, 18)
                y_next = sat(z_next + ((beta * delta) >> 8), 24)
                z[r] = z_next
                collected.append(z_next if step == INNER_COUNT - 1 else y_next)
            broadcast = collect("INNER", collected)

        # GPASS
        acc = dot(g, broadcast)
        flag = False
        for r in range(ROWS):
            residual = sat((n_acc(acc[r]) >> 6) - params.h[r], 18)
            lam[r] = max(0, sat(lam[r] + ((rho * residual) >> 8), 24))
            result.residual[r] = residual
            flag = flag or residual > tol
        broadcast = collect("GPASS", lam)
        outer += 1
        if outer == OUTER_MAX:
            break

        # FOLD, started before the exit decision
        f_next = fold(broadcast)
        broadcast = collect("FOLD", z)
        if early_exit and not flag:
            result.early = True
            break
        f = f_next

    # STORE_Z, STORE_L
    result.z = collect("STORE_Z", z)
    result.lam = collect("STORE_L", lam)
    result.violated = flag
    result.outer = outer
    result.clips = clips
    return result

# ---------------------------------------------------------------------------
# Block state across control periods
# ---------------------------------------------------------------------------


@dataclass
class SolveResult:
    beats:    list
    axes:     list
    solution: list


def warm_start(stored):
    return [stored[j + 2] for j in range(ROWS - 2)] + stored[ROWS - 2:]


def solution_address(axis, kind, index):
    return axis << 6 | kind << 5 | index


class Darbuka:
    """Register, bank and flag state of the block, one solve per frame."""

    def __init__(self, rounding=TRUNCATE):
        if rounding not in ROUNDING_MODES:
            raise ValueError(f"unknown rounding {rounding!r}")
        self.rounding = rounding

        # SRAM contents are unknown at power-up and survive rst_n
        self.coef_banks = [[None] * 256 for _ in range(BANKS)]
        self.solution_bank = [None] * 256
        self.reset()

    def reset(self):
        self.ctrl = 0
        self.error = 0
        self.tol = 0
        self.beta = [0] * AXES
        self.rho = [0] * AXES
        self.solves = 0
        self.coef_valid = [False] * AXES
        self.sol_valid = [False] * AXES

    # Registers
    def write(self, address, data):
        if address == ADDR_CTRL:
            self.ctrl = data & CTRL_MASK
        elif address == ADDR_ERROR:
            self.error &= ~data
        elif address == ADDR_TOL:
            self.tol = data & 0xFFFF
        elif ADDR_BETA <= address < ADDR_BETA + 4 * AXES:
            self.beta[(address - ADDR_BETA) // 4] = data & 0xFFFF
        elif ADDR_RHO <= address < ADDR_RHO + 4 * AXES:
            self.rho[(address - ADDR_RHO) // 4] = data & 0xFFFF

    def read(self, address):
        if address == ADDR_ID:
            return ID_VALUE
        if address == ADDR_CTRL:
            return self.ctrl
        if address == ADDR_STATUS:
            return self.status()
        if address == ADDR_ERROR:
            return self.error
        if address == ADDR_TOL:
            return self.tol
        if address == ADDR_SOLVES:
            return self.solves
        if ADDR_BETA <= address < ADDR_BETA + 4 * AXES:
            return self.beta[(address - ADDR_BETA) // 4]
        if ADDR_RHO <= address < ADDR_RHO + 4 * AXES:
            return self.rho[(address - ADDR_RHO) // 4]
        if ADDR_SOLUTION <= address < ADDR_SOLUTION + 4 * 256:
            word = self.solution_bank[(address - ADDR_SOLUTION) // 4]
            return None if word is None else to_unsigned(word, 32)
        return 0

    def status(self):
        value = 0
        for axis in range(AXES):
            value |= int(self.coef_valid[axis]) << (4 + axis)
            value |= int(self.sol_valid[axis]) << (8 + axis)
        return value

    # Coefficient stream
    def load_coef_set(self, axis, beats):
        self.coef_valid[axis] = False
        self.sol_valid[axis] = False
        for index, word in enumerate(beats[:SET_BEATS]):
            bank, within = divmod(index, 64)
            self.coef_banks[bank][axis << 6 | within] = word
        if len(beats) < SET_BEATS:
            self.error |= ERROR_COEF_SHORT
        elif len(beats) > SET_BEATS:
            self.error |= ERROR_COEF_LONG
        else:
            self.coef_valid[axis] = True

    def coef_set(self, axis):
        beats = [self.coef_banks[b][axis << 6 | w] for b in range(BANKS) for w in range(64)]
        return unpack_coef_set(beats)

    # Parameter stream and solve
    def solve(self, frame):
        """Solve one whole frame; a short or long frame is dropped (None)."""
        if len(frame) < FRAME_BEATS:
            self.error |= ERROR_FRAME_SHORT
            return None
        if len(frame) > FRAME_BEATS:
            self.error |= ERROR_FRAME_LONG
            return None
        if not self.ctrl & CTRL_RUN:
            raise RuntimeError("RUN is clear, the frame would stay pending")

        params = unpack_frame(frame)
        results = []
        for axis in range(AXES):
            if not self.coef_valid[axis]:
                results.append(AxisResult(axis=axis, skipped=True))
                continue

            if self.sol_valid[axis]:
                z_start = warm_start(self.stored(axis, KIND_Z))
                lam_start = warm_start(self.stored(axis, KIND_LAMBDA))
            else:
                z_start = [0] * ROWS
                lam_start = [0] * ROWS

            result = solve_axis(axis, self.coef_set(axis), params[axis],
                                beta=to_signed(self.beta[axis], 16),
                                rho=to_signed(self.rho[axis], 16),
                                tol=to_signed(self.tol, 16),
                                early_exit=bool(self.ctrl & CTRL_EARLY_EXIT),
                                z_start=z_start, lam_start=lam_start,
                                rounding=self.rounding)
            for index in range(ROWS):
                self.solution_bank[solution_address(axis, KIND_Z, index)] = result.z[index]
                self.solution_bank[solution_address(axis, KIND_LAMBDA, index)] = result.lam[index]
            self.sol_valid[axis] = True
            results.append(result)

        self.solves = (self.solves + 1) & 0xFFFF
        beats = [pack_output(result.beat()) for result in results]
        return SolveResult(beats, results, list(self.solution_bank))

    def stored(self, axis, kind):
        return [self.solution_bank[solution_address(axis, kind, i)] for i in range(ROWS)]

# ---------------------------------------------------------------------------
# Floating-point reference
# ---------------------------------------------------------------------------


def float_solve(m, g, g_fold, q, lb, ub, h, beta, rho, tol=0.0, early_exit=False,
                z_start=None, lam_start=None, outer_max=OUTER_MAX, inner=INNER_COUNT):
    """The same passes in double precision, without saturation or narrowing."""
    # Imported here so that the generator runs without numpy
    import numpy as np

    m, g, g_fold = (np.asarray(x, dtype=float) for x in (m, g, g_fold))
    q, lb, ub, h = (np.asarray(x, dtype=float) for x in (q, lb, ub, h))
    size = len(q)
    z = np.zeros(size) if z_start is None else np.array(z_start, dtype=float)
    lam = np.zeros(size) if lam_start is None else np.array(lam_start, dtype=float)

    history = []
    early = False
    outer = 0
    while True:
        f = q + g_fold @ lam
        y = z.copy()
        for _ in range(inner):
            z_next = np.maximum(np.minimum(m @ y + f, ub), lb)
            y = z_next + beta * (z_next - z)
            z = z_next
        residual = g @ z - h
        lam = np.maximum(0.0, lam + rho * residual)
        flag = bool(np.any(residual > tol))
        outer += 1
        history.append(z.copy())
        if outer == outer_max:
            break
        if early_exit and not flag:
            early = True
            break

    return {"z": z, "lam": lam, "residual": residual, "violated": flag,
            "early": early, "outer": outer, "history": history}
