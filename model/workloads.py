# Test matrices and vectors

import numpy as np

from model.packer import row_of
from model.reference import ROWS

BENCHMARK_COLUMNS = 512
BENCHMARK_SEED = 2024


def nonzero_values(generator, shape):
    draw = generator.integers(0, 255, size=shape)
    return np.where(draw < 128, draw - 128, draw - 127)


def random_matrix(generator, columns, density, rows=ROWS):
    mask = generator.random((rows, columns)) < density
    return np.where(mask, nonzero_values(generator, (rows, columns)), 0)


def random_tokens(generator, columns):
    return generator.integers(-128, 128, size=(2, columns))


# Benchmark product
def benchmark(seed=BENCHMARK_SEED, columns=BENCHMARK_COLUMNS):
    generator = np.random.default_rng(seed)
    matrix = random_matrix(generator, columns, 0.5)
    tokens = random_tokens(generator, columns)
    return matrix, tokens


# Lockstep deadlock pattern in tile t0
def dr1_skewed(seed=BENCHMARK_SEED + 1, columns=BENCHMARK_COLUMNS):
    generator = np.random.default_rng(seed)
    matrix = random_matrix(generator, columns, 0.5)
    matrix[row_of(0, 0)] = 0
    matrix[row_of(0, 1)] = 0
    for segment in range(columns // 32):
        base = 32 * segment
        matrix[row_of(0, 0), base:base + 20] = nonzero_values(generator, 20)
        matrix[row_of(0, 1), base:base + 4] = nonzero_values(generator, 4)
    tokens = random_tokens(generator, columns)
    return matrix, tokens
