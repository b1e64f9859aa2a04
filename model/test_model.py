"""Self-test of the reference model."""

import random
from pathlib import Path

import numpy as np
import pytest

import make_cases
import mmse_model as model
from mmse_model import COLUMNS, ROWS, element_index

# L keeps 11 fractional bits, and its rounding alone moves G by up to about
# 2^-10 of its norm. We allow twice that as the backward error of a solve, and
# the forward error can grow from it by cond(G).
BACKWARD_BOUND = 2.0 ** -9
RECIPROCAL_BOUND_BITS = 14
EXTRA_SEED = 7
EXTRA_SUBBANDS = 24


# Helpers

def gram_matrix(subband):
    in_exp, gram, _ = subband
    matrix = np.zeros((ROWS, ROWS), dtype=complex)
    for a in range(ROWS):
        for b in range(a + 1):
            value = complex(*gram[element_index(a, b)])
            matrix[a, b] = value
            matrix[b, a] = value.conjugate()
    return matrix * 2.0 ** (2 * in_exp - 15)


def channel_matrix(subband):
    in_exp, _, channel = subband
    return np.array([[complex(*value) for value in row] for row in channel]) * 2.0 ** (in_exp - 15)


def weight_matrix(result):
    return np.array([[complex(*value) for value in row] for row in result.weights]) * 2.0 ** (result.wt_exp - 15)


def solve_errors(subband, result):
    gram = gram_matrix(subband)
    channel = channel_matrix(subband)
    weights = weight_matrix(result)
    exact = np.linalg.solve(gram, channel)
    forward = np.linalg.norm(weights - exact) / np.linalg.norm(exact)
    backward = np.linalg.norm(gram @ weights - channel) / (np.linalg.norm(gram, 2) * np.linalg.norm(weights))
    return forward, backward, np.linalg.cond(gram)


@pytest.fixture(scope="module")
def directed():
    cases = make_cases.directed_cases()
    return {name: (subband, model.solve_subband(*subband)) for name, subband in cases.items()}


# Arithmetic

def test_round_half_even():
    samples = {-12: -3, -10: -2, -6: -2, -5: -1, -3: -1, -2: 0, 2: 0, 3: 1, 5: 1, 6: 2, 10: 2, 12: 3}
    for value, expected in samples.items():
        assert model.round_half_even(value, 2) == expected, value


def test_write_back_saturates_and_flags():
    datapath = model.Datapath()
    assert datapath.write_back([(32767 << 13, -32768 << 13)], "forward") == (32767, -32768)
    assert not datapath.saturated
    assert datapath.write_back([((32767 << 13) + 4096, 0)], "back") == (32767, 0)
    assert datapath.write_back([(0, (-32768 << 13) - 4097)], "factor") == (0, -32768)
    assert datapath.saturated == {"back", "factor"}


def test_scaling_shift_is_floor_and_clamp_flags():
    datapath = model.Datapath()
    assert datapath.scaling_term(3, (5, 5), 2, True, "scaling") == (3, -4)
    assert datapath.scaling_term(3, (-5, 5), 2, False, "back") == (-4, 3)
    assert not datapath.clamped
    assert datapath.scaling_term(3, (5, 5), -1, False, "back") == (15, 15)
    assert datapath.clamped == {"back"}


# Reciprocal

def test_seed_table_range():
    assert len(model.SEED_TABLE) == 128
    for index, seed in enumerate(model.SEED_TABLE):
        assert 1 << 16 < seed < 1 << 17, index


def test_reciprocal_every_positive_pivot():
    worst = 0.0
    for pivot in range(1, 1 << 15):
        r_m, shift = model.reciprocal(pivot)
        assert 1 << 14 <= pivot << shift < 1 << 15
        # r_m * 2^(s-16) stands for 1/d with d = pivot * 2^-15
        error = abs(r_m * pivot * (1 << shift) - (1 << 31))
        assert error << RECIPROCAL_BOUND_BITS < 1 << 31, pivot
        worst = max(worst, error / (1 << 31))
    print(f"reciprocal worst relative error 2^{np.log2(worst):.2f}")


def test_reciprocal_of_non_positive_pivot():
    for pivot in (0, -1, -32768):
        assert model.reciprocal(pivot) == (0, 0)


def test_shift_ranges_above_floor():
    for pivot in range(128, 1 << 15):
        assert 7 - model.reciprocal(pivot)[1] >= 0
    for shift_max in range(15):
        assert 1 <= model.output_exponent(shift_max) <= 8
    for shift_max in range(8):
        e_w = model.output_exponent(shift_max)
        assert all(e_w + 2 - shift >= 0 for shift in range(shift_max + 1))


# Random subbands against double precision

def random_subbands():
    extra = make_cases.random_cases(seed=EXTRA_SEED, count=EXTRA_SUBBANDS)
    return make_cases.random_cases() + extra


def test_random_subbands_against_double():
    worst_forward = 0.0
    worst_backward = 0.0
    for number, subband in enumerate(random_subbands()):
        result = model.solve_subband(*subband)
        assert min(result.pivots) >= make_cases.FLOOR
        assert not result.wt_fault and not result.wt_clip, number
        forward, backward, condition = solve_errors(subband, result)
        assert backward <= BACKWARD_BOUND, number
        assert forward <= condition * BACKWARD_BOUND, number
        worst_forward = max(worst_forward, forward)
        worst_backward = max(worst_backward, backward)
    print(f"worst forward error 2^{np.log2(worst_forward):.2f}, backward 2^{np.log2(worst_backward):.2f}")


def test_random_subbands_vary_exponent_and_pivots():
    subbands = make_cases.random_cases()
    assert len({subband[0] for subband in subbands}) >= 10
    shift_max = {max(model.solve_subband(*subband).shifts) for subband in subbands}
    assert len(shift_max) >= 4


# Directed behaviour

def test_well_conditioned(directed):
    subband, result = directed["a"]
    assert not result.wt_fault and not result.wt_clip
    forward, backward, condition = solve_errors(subband, result)
    assert condition < 100
    assert backward <= BACKWARD_BOUND
    assert forward <= condition * BACKWARD_BOUND


def test_non_positive_pivot_faults(directed):
    _, result = directed["b"]
    assert result.pivots[3] <= 0
    assert result.wt_fault
    assert not result.wt_clip
    assert result.wt_exp == 0
    assert all(value == (0, 0) for row in result.weights for value in row)
    beats = model.output_beats(result)
    assert all(beat.data == 0 and beat.fault == 1 and beat.clip == 0 and beat.exp == 0 for beat in beats)


def test_large_l_below_floor_clips(directed):
    subband, result = directed["c"]
    gram = gram_matrix(subband)
    assert abs(gram[1, 0] / gram[0, 0]) >= 16
    assert result.pivots[0] < make_cases.FLOOR
    assert not result.wt_fault
    assert result.wt_clip
    assert "scaling" in result.clamped


def test_saturated_l_ends_in_fault():
    # A write-back of L saturates only when a later pivot is left at or below zero.
    gram = make_cases.identity_gram(16384)
    make_cases.set_gram(gram, 0, 0, (128, 0))
    make_cases.set_gram(gram, 1, 0, (2100, 0))
    make_cases.set_gram(gram, 1, 1, (32767, 0))
    result = model.solve_subband(0, gram, make_cases.zero_channel())
    assert result.lower[1][0] == (32767, 0)
    assert "scaling" in result.saturated
    assert result.pivots[1] <= 0
    assert result.wt_fault and not result.wt_clip


def test_intermediate_overflow_clips(directed):
    _, result = directed["d"]
    assert result.intermediate[1][0] == (-32768, -32768)
    assert not result.wt_fault
    assert result.wt_clip
    assert result.saturated == {"forward"}
    assert not result.clamped


def test_pivots_across_exponent_range(directed):
    _, result = directed["e"]
    assert result.shifts == make_cases.EXPONENT_RANGE_SHIFTS
    assert result.e_w == model.output_exponent(10)
    assert not result.wt_fault
    assert result.wt_clip
    assert result.clamped == {"scaling", "back"}


def test_row0_scale(directed):
    subband, result = directed["f"]
    assert result.lower[1][0] == (1984, 0)
    assert result.intermediate[0][0] == (-15000, 0)
    assert result.intermediate[0][1] == (15000, 0)
    assert result.intermediate[1][0] == (29531, 0)
    assert all(value == (469, 0) for value in result.intermediate[1][1:])
    assert not result.wt_fault and not result.wt_clip
    forward, backward, condition = solve_errors(subband, result)
    assert backward <= BACKWARD_BOUND
    assert forward <= condition * BACKWARD_BOUND


def test_zero_channel(directed):
    subband, result = directed["g"]
    assert not result.wt_fault and not result.wt_clip
    assert result.wt_exp == result.e_w - subband[0]
    assert all(value == (0, 0) for row in result.weights for value in row)


def test_full_scale_inputs(directed):
    subband, result = directed["h"]
    _, gram, channel = subband
    assert max(abs(part) for value in gram for part in value) == model.PART_MAX
    assert all(abs(part) >= model.PART_MAX for row in channel for value in row for part in value)
    assert np.linalg.eigvalsh(gram_matrix(subband)).min() > 0
    assert not result.wt_fault
    assert min(result.pivots) >= make_cases.FLOOR


def test_factor_only_clip(directed):
    _, result = directed["i"]
    assert result.factor_rows[1][1][1] == model.PART_MAX
    assert result.saturated == {"factor"}
    assert not result.clamped
    assert not result.wt_fault and result.wt_clip
    assert min(result.pivots) >= make_cases.FLOOR


def test_seed_entries(directed):
    _, result = directed["j"]
    entries = {}
    for row, (pivot, shift) in enumerate(zip(result.pivots, result.shifts)):
        entries[row] = ((pivot << shift) >> 7) & 127
    assert {row: entries[row] for row in make_cases.SEED_ENTRY_PIVOTS} == {2: 76, 6: 99, 9: 104, 13: 108}
    assert min(result.pivots) >= make_cases.FLOOR
    assert not result.wt_fault and not result.wt_clip


def test_critical_saturation(directed):
    _, result = directed["k"]
    assert result.lower[1][0] == (32767, 0)
    assert result.lower[3][2] == (-32768, 0)
    assert result.pivots[1] <= 0 and result.pivots[3] <= 0
    assert result.wt_fault and not result.wt_clip


def test_partial_overflow(directed):
    subband, result = directed["l"]
    _, _, channel = subband
    l_20 = result.lower[2][0]
    for column in range(model.COLUMNS):
        y_0 = result.intermediate[0][column]
        b_2 = channel[2][column]
        datapath = model.Datapath()
        terms = [datapath.plain_term((model.FORWARD_ONE, 0), b_2), datapath.plain_term(model.negate(l_20), y_0)]
        datapath.write_back(terms, "forward")
        assert datapath.saturated == {"forward"}, column
    assert not result.wt_fault and not result.wt_clip
    assert min(result.pivots) >= make_cases.FLOOR


def test_directed_order():
    assert [name for name, _ in make_cases.DIRECTED] == list("abcdefghijkl")


# Link beats

def test_input_beat_layout():
    rng = random.Random(3)
    gram = [(rng.randint(-32767, 32767), rng.randint(-32767, 32767)) for _ in range(model.GRAM_ELEMENTS)]
    channel = make_cases.random_channel(rng, 32767)
    beats = model.input_beats(-7, gram, channel)
    assert len(beats) == model.INPUT_BEATS
    assert [beat.first for beat in beats] == [1] + [0] * (model.INPUT_BEATS - 1)
    assert beats[0].exp == -7

    element = gram[element_index(2, 2)]
    word = (beats[1].data >> 32) & 0xFFFFFFFF
    assert word == (element[0] & 0xFFFF) | ((element[1] & 0xFFFF) << 16)

    element = channel[5][42]
    word = (beats[model.G_BEATS + 16 * 5 + 10].data >> 64) & 0xFFFFFFFF
    assert word == (element[0] & 0xFFFF) | ((element[1] & 0xFFFF) << 16)


def test_output_beats_round_trip(directed):
    _, result = directed["a"]
    beats = model.output_beats(result)
    assert len(beats) == model.OUTPUT_BEATS
    assert [beat.first for beat in beats] == [1] + [0] * (model.OUTPUT_BEATS - 1)
    assert all(beat.exp == result.wt_exp for beat in beats)
    assert model.weights_from_beats(beats) == result.weights


# Vector files

def test_case_files_are_current():
    for name, files in make_cases.all_case_files().items():
        for kind, text in files.items():
            path = Path(make_cases.CASES_DIR) / f"{name}.{kind}.hex"
            assert path.read_text() == text, f"{path} differs from make_cases.py"


def test_case_file_format():
    widths = {"in": 34, "out": 35, "count": 8}
    beats = {"in": model.INPUT_BEATS, "out": model.OUTPUT_BEATS}
    for name in ("random", "directed"):
        lines = {}
        for kind, width in widths.items():
            text = (Path(make_cases.CASES_DIR) / f"{name}.{kind}.hex").read_text().splitlines()
            assert text[0] == make_cases.HEADER
            assert all(len(line) == width and int(line, 16) >= 0 for line in text[1:])
            lines[kind] = text[1:]
        subbands = int(lines["count"][0], 16)
        for kind, count in beats.items():
            assert len(lines[kind]) == subbands * count
