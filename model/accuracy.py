"""Error of the model's weights against exact arithmetic, for the specification.

Prints, for full-rank and low-rank channels, the condition number of G and the
relative Frobenius error of W and of the detected signal W H against
G^-1 H^H and G^-1 H^H H computed in floating point from the same inputs.
"""

import random
import statistics

import numpy

import mmse_model as model
from make_cases import FLOOR, gram_of_channel, low_rank_channel
from mmse_model import COLUMNS, ROWS, element_index

SEED = 20261226
TRIALS = 12


def gram_matrix(gram):
    matrix = numpy.zeros((ROWS, ROWS), dtype=complex)
    for a in range(ROWS):
        for b in range(a + 1):
            real, imag = gram[element_index(a, b)]
            matrix[a, b] = complex(real, imag)
            matrix[b, a] = complex(real, -imag)
    return matrix


def complex_matrix(rows):
    return numpy.array([[complex(real, imag) for real, imag in row] for row in rows])


def errors(gram, channel):
    result = model.solve_subband(0, gram, channel)
    if result.wt_fault:
        return None
    g = gram_matrix(gram)
    b = complex_matrix(channel)
    exact = numpy.linalg.solve(g, b)
    block = complex_matrix(result.weights) * 2.0 ** (result.e_w - 15)
    h = b.conj().T
    weight_error = numpy.linalg.norm(block - exact) / numpy.linalg.norm(exact)
    signal_error = numpy.linalg.norm((block - exact) @ h) / numpy.linalg.norm(exact @ h)
    return numpy.linalg.cond(g), weight_error, signal_error, min(result.pivots), result.wt_clip


def subband(rng, rank, sigma2_low, sigma2_high):
    while True:
        sigma2 = rng.randint(sigma2_low, sigma2_high)
        peak = rng.randint(4096, 32767 - sigma2)
        channel = low_rank_channel(rng, rank, peak << 15)
        gram = gram_of_channel(channel, sigma2)
        if max(max(abs(x), abs(y)) for x, y in gram) > model.PART_MAX:
            continue
        found = errors(gram, channel)
        if found is not None and found[3] >= FLOOR:
            return found


def main():
    rng = random.Random(SEED)
    cases = [
        ("rank 16, sigma^2 2^-8 to 2^-5", 16, FLOOR, 8 * FLOOR),
        ("rank 16, sigma^2 2^-5 to 2^-3", 16, 8 * FLOOR, 32 * FLOOR),
        ("rank 2, sigma^2 at 2^-8 + 25%", 2, FLOOR, FLOOR + FLOOR // 4),
        ("rank 1, sigma^2 at 2^-8 + 25%", 1, FLOOR, FLOOR + FLOOR // 4),
    ]
    print(f"{TRIALS} subbands a case, seed {SEED}: median (largest)")
    print(f"{'case':34} {'cond(G)':>22} {'error of W':>20} {'error of W H':>20} clipped")
    for name, rank, low, high in cases:
        rows = [subband(rng, rank, low, high) for _ in range(TRIALS)]
        conditions = [row[0] for row in rows]
        weight = [row[1] for row in rows]
        signal = [row[2] for row in rows]
        clipped = sum(row[4] for row in rows)
        print(f"{name:34} {statistics.median(conditions):10.3g} ({max(conditions):8.3g}) "
              f"{100 * statistics.median(weight):8.2f}% ({100 * max(weight):6.2f}%) "
              f"{100 * statistics.median(signal):8.2f}% ({100 * max(signal):6.2f}%) {clipped:3d}")


if __name__ == "__main__":
    main()
