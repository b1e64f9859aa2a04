"""Bit-exact reference model of the MMSE weight solver."""

from dataclasses import dataclass, field

ROWS = 16
COLUMNS = 64
GRAM_ELEMENTS = ROWS * (ROWS + 1) // 2
G_BEATS = GRAM_ELEMENTS // 4
H_BEATS = ROWS * COLUMNS // 4
INPUT_BEATS = G_BEATS + H_BEATS
OUTPUT_BEATS = H_BEATS

FACTOR_ONE = 2048
FORWARD_ONE = 1024
WRITEBACK_SHIFT = 13
RECIPROCAL_MAX = (1 << 17) - 1
ACCUMULATOR_BITS = 40
PART_MIN = -(1 << 15)
PART_MAX = (1 << 15) - 1


def element_index(row, column):
    return row * (row + 1) // 2 + column


def conj(value):
    return (value[0], -value[1])


def negate(value):
    return (-value[0], -value[1])


def round_half_even(value, shift):
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


# Reciprocal

def make_seed_table():
    table = []
    for index in range(128):
        midpoint = (1 << 14) + 128 * index + 64
        table.append(((1 << 32) + midpoint) // (2 * midpoint))
    return tuple(table)


SEED_TABLE = make_seed_table()


def reciprocal(pivot):
    """Return (r_m, s) for a 16-bit pivot, (0, 0) when it is not positive."""
    if pivot <= 0:
        return 0, 0
    shift = 14 - (pivot.bit_length() - 1)
    x = pivot << shift
    seed = SEED_TABLE[(x >> 7) & 127]
    error = ((1 << 31) - x * seed) >> 8
    refined = seed + ((seed * error + (1 << 22)) >> 23)
    return min(refined, RECIPROCAL_MAX), shift


def output_exponent(shift_max):
    return ((shift_max + 1) >> 1) + 1


# Lane datapath

class Datapath:
    """Lane arithmetic with the clip events of one subband, kept by phase."""

    def __init__(self):
        self.saturated = set()
        self.clamped = set()

    def plain_term(self, factor, operand):
        real = factor[0] * operand[0] - factor[1] * operand[1]
        imag = factor[0] * operand[1] + factor[1] * operand[0]
        return (real << 2, imag << 2)

    def scaling_term(self, r_m, operand, shift, conjugate, phase):
        real = r_m * operand[0]
        imag = r_m * operand[1]
        if conjugate:
            imag = -imag
        if shift < 0:
            shift = 0
            self.clamped.add(phase)
        return (real >> shift, imag >> shift)

    def write_back(self, terms, phase):
        total_real = 0
        total_imag = 0
        for real, imag in terms:
            total_real += real
            total_imag += imag
        return (self._part(total_real, phase), self._part(total_imag, phase))

    def _part(self, total, phase):
        limit = 1 << (ACCUMULATOR_BITS - 1)
        if not -limit <= total < limit:
            raise ArithmeticError("accumulator exceeds 40 bits")
        rounded = round_half_even(total, WRITEBACK_SHIFT)
        if rounded > PART_MAX:
            self.saturated.add(phase)
            return PART_MAX
        if rounded < PART_MIN:
            self.saturated.add(phase)
            return PART_MIN
        return rounded


@dataclass
class SubbandResult:
    weights: list
    wt_exp: int
    wt_fault: bool
    wt_clip: bool
    e_w: int = 0
    pivots: list = field(default_factory=list)
    shifts: list = field(default_factory=list)
    reciprocals: list = field(default_factory=list)
    factor_rows: list = field(default_factory=list)
    lower: list = field(default_factory=list)
    intermediate: list = field(default_factory=list)
    solution: list = field(default_factory=list)
    saturated: set = field(default_factory=set)
    clamped: set = field(default_factory=set)


def check_part(value, what):
    if not isinstance(value, int) or not PART_MIN <= value <= PART_MAX:
        raise ValueError(f"{what} is not a 16-bit integer: {value!r}")


def check_inputs(in_exp, gram, channel):
    if not -16 <= in_exp <= 15:
        raise ValueError(f"in_exp out of range: {in_exp}")
    if len(gram) != GRAM_ELEMENTS:
        raise ValueError("G needs 136 elements")
    if len(channel) != ROWS or any(len(row) != COLUMNS for row in channel):
        raise ValueError("H^H needs 16 rows of 64 columns")
    for index, element in enumerate(gram):
        check_part(element[0], f"G element {index}")
        check_part(element[1], f"G element {index}")
    for row in channel:
        for element in row:
            check_part(element[0], "H^H element")
            check_part(element[1], "H^H element")


# Solver

def factor(gram, datapath):
    rows = [[None] * ROWS for _ in range(ROWS)]
    lower = [[None] * ROWS for _ in range(ROWS)]
    pivots = []
    shifts = []
    reciprocals = []

    for i in range(ROWS):
        for c in range(i, ROWS):
            terms = [datapath.plain_term((FACTOR_ONE, 0), conj(gram[element_index(c, i)]))]
            for k in range(i):
                terms.append(datapath.plain_term(negate(lower[i][k]), rows[k][c]))
            rows[i][c] = datapath.write_back(terms, "factor")

        pivot = rows[i][i][0]
        r_m, shift = reciprocal(pivot)
        pivots.append(pivot)
        shifts.append(shift)
        reciprocals.append(r_m)

        for c in range(i + 1, ROWS):
            term = datapath.scaling_term(r_m, rows[i][c], 7 - shift, True, "scaling")
            lower[c][i] = datapath.write_back([term], "scaling")

    return rows, lower, pivots, shifts, reciprocals


def forward(channel, lower, datapath):
    values = [[None] * COLUMNS for _ in range(ROWS)]
    for i in range(ROWS):
        for column in range(COLUMNS):
            terms = [datapath.plain_term((FORWARD_ONE, 0), channel[i][column])]
            for k in range(i):
                terms.append(datapath.plain_term(negate(lower[i][k]), values[k][column]))
            values[i][column] = datapath.write_back(terms, "forward")
    return values


def back(intermediate, lower, shifts, reciprocals, e_w, datapath):
    values = [[None] * COLUMNS for _ in range(ROWS)]
    for i in reversed(range(ROWS)):
        for column in range(COLUMNS):
            shift = e_w + 2 - shifts[i]
            terms = [datapath.scaling_term(reciprocals[i], intermediate[i][column], shift, False, "back")]
            for k in range(ROWS - 1, i, -1):
                terms.append(datapath.plain_term(negate(conj(lower[k][i])), values[k][column]))
            values[i][column] = datapath.write_back(terms, "back")
    return values


def solve_subband(in_exp, gram, channel):
    """Weights of one subband from in_exp, the 136 G elements and 16x64 H^H.

    Elements are (real, imag) pairs of 16-bit integers, G in element order
    a(a+1)/2 + b for row a and column b <= a.
    """
    check_inputs(in_exp, gram, channel)
    datapath = Datapath()

    rows, lower, pivots, shifts, reciprocals = factor(gram, datapath)
    e_w = output_exponent(max(shifts))
    intermediate = forward(channel, lower, datapath)
    solution = back(intermediate, lower, shifts, reciprocals, e_w, datapath)

    fault = any(pivot <= 0 for pivot in pivots)
    if fault:
        weights = [[(0, 0)] * COLUMNS for _ in range(ROWS)]
        wt_exp = 0
        clip = False
    else:
        weights = solution
        wt_exp = e_w - in_exp
        clip = bool(datapath.saturated or datapath.clamped)

    return SubbandResult(
        weights=weights,
        wt_exp=wt_exp,
        wt_fault=fault,
        wt_clip=clip,
        e_w=e_w,
        pivots=pivots,
        shifts=shifts,
        reciprocals=reciprocals,
        factor_rows=rows,
        lower=lower,
        intermediate=intermediate,
        solution=solution,
        saturated=datapath.saturated,
        clamped=datapath.clamped,
    )


# Link beats

def pack_element(value):
    return (value[0] & 0xFFFF) | ((value[1] & 0xFFFF) << 16)


def unpack_element(word):
    real = word & 0xFFFF
    imag = (word >> 16) & 0xFFFF
    return (real - ((real & 0x8000) << 1), imag - ((imag & 0x8000) << 1))


def pack_beat(elements):
    data = 0
    for position, element in enumerate(elements):
        data |= pack_element(element) << (32 * position)
    return data


def unpack_beat(data):
    return [unpack_element((data >> (32 * position)) & 0xFFFFFFFF) for position in range(4)]


def matrix_beats(matrix):
    beats = []
    for row in matrix:
        for group in range(COLUMNS // 4):
            beats.append(pack_beat(row[4 * group:4 * group + 4]))
    return beats


@dataclass
class InputBeat:
    first: int
    exp: int
    data: int


@dataclass
class OutputBeat:
    first: int
    fault: int
    clip: int
    exp: int
    data: int


def input_beats(in_exp, gram, channel):
    """The 290 input beats of a subband, in_exp given on beat 0 only."""
    data = [pack_beat(gram[4 * beat:4 * beat + 4]) for beat in range(G_BEATS)]
    data += matrix_beats(channel)
    beats = [InputBeat(first=0, exp=0, data=word) for word in data]
    beats[0].first = 1
    beats[0].exp = in_exp
    return beats


def output_beats(result):
    return [
        OutputBeat(
            first=int(index == 0),
            fault=int(result.wt_fault),
            clip=int(result.wt_clip),
            exp=result.wt_exp,
            data=word,
        )
        for index, word in enumerate(matrix_beats(result.weights))
    ]


def weights_from_beats(beats):
    weights = [[None] * COLUMNS for _ in range(ROWS)]
    for index, beat in enumerate(beats):
        row, group = divmod(index, COLUMNS // 4)
        weights[row][4 * group:4 * group + 4] = unpack_beat(beat.data)
    return weights
