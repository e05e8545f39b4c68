# Reference model tests

import unittest

import numpy as np

from model import reference, workloads


class ReferenceTest(unittest.TestCase):
    def test_against_numpy(self):
        for columns, density, seed in ((32, 1.0, 1), (512, 0.5, 2), (1024, 0.1, 3), (320, 0.9, 4)):
            generator = np.random.default_rng(seed)
            matrix = workloads.random_matrix(generator, columns, density)
            tokens = workloads.random_tokens(generator, columns)
            expected = matrix.astype(np.int64) @ tokens.T.astype(np.int64)
            print(f"  reference {columns} columns at density {density}", flush=True)
            self.assertTrue(np.array_equal(reference.sums(matrix, tokens), expected))

    def test_largest_magnitude(self):
        matrix = np.full((reference.ROWS, 1024), -128)
        tokens = np.full((2, 1024), -128)
        row_sums = reference.sums(matrix, tokens)
        print(f"  largest sum {row_sums[0, 0]}", flush=True)
        self.assertEqual(row_sums[0, 0], 2 ** 24)
        beats = reference.result_beats(row_sums)
        self.assertEqual(beats[0] & 0xFFFFFFFF, 2 ** 24)

    def test_beat_order(self):
        row_sums = np.zeros((reference.ROWS, 2), dtype=np.int64)
        for row in range(reference.ROWS):
            row_sums[row, 0] = row + 1
            row_sums[row, 1] = -(row + 1)
        beats = reference.result_beats(row_sums)
        print(f"  checking {len(beats)} beats", flush=True)
        self.assertEqual(len(beats), 2 * reference.LANES)
        for beat, word in enumerate(beats):
            token = beat // reference.LANES
            for t in range(reference.TILES):
                row = reference.TILES * (beat % reference.LANES) + t
                field = (word >> (32 * t)) & 0xFFFFFFFF
                expected = (row + 1) if token == 0 else (-(row + 1)) & 0xFFFFFFFF
                self.assertEqual(field, expected, f"beat {beat} field {t}")

    def test_rejects_bad_operands(self):
        print("  checking operand shapes and ranges", flush=True)
        with self.assertRaises(ValueError):
            reference.sums(np.zeros((reference.ROWS - 1, 32)), np.zeros((2, 32)))
        with self.assertRaises(ValueError):
            reference.sums(np.full((reference.ROWS, 32), 128), np.zeros((2, 32)))


if __name__ == "__main__":
    unittest.main(verbosity=2)
