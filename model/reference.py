# Bit-exact reference model

import numpy as np

TILES = 8
LANES = 6
ROWS = TILES * LANES
TOKENS = 2


def check_operands(matrix, tokens):
    matrix = np.asarray(matrix)
    tokens = np.asarray(tokens)
    if matrix.ndim != 2 or matrix.shape[0] != ROWS:
        raise ValueError(f"matrix must have {ROWS} rows, got shape {matrix.shape}")
    if tokens.shape != (TOKENS, matrix.shape[1]):
        raise ValueError(f"tokens must have shape {(TOKENS, matrix.shape[1])}, got {tokens.shape}")
    for name, array in (("matrix", matrix), ("tokens", tokens)):
        if array.min(initial=0) < -128 or array.max(initial=0) > 127:
            raise ValueError(f"{name} holds values outside INT8")
    return matrix.astype(np.int64), tokens.astype(np.int64)


# Exact sums per row and token
def sums(matrix, tokens):
    matrix, tokens = check_operands(matrix, tokens)
    result = np.zeros((ROWS, TOKENS), dtype=np.int64)

    # Accumulate column by column, exactly as a lane does
    for row in range(ROWS):
        for token in range(TOKENS):
            total = 0
            for weight, activation in zip(matrix[row].tolist(), tokens[token].tolist()):
                total += weight * activation
            if not -(2 ** 31) <= total < 2 ** 31:
                raise OverflowError(f"row {row} token {token} sum {total} leaves INT32")
            result[row, token] = total
    return result


# Result beats in port order
def result_beats(row_sums):
    beats = []
    for beat in range(2 * LANES):
        token = beat // LANES
        word = 0
        for t in range(TILES):
            row = TILES * (beat % LANES) + t
            word |= (int(row_sums[row, token]) & 0xFFFFFFFF) << (32 * t)
        beats.append(word)
    return beats


def product(matrix, tokens):
    row_sums = sums(matrix, tokens)
    return row_sums, result_beats(row_sums)
