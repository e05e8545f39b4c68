# Performance model tests

import unittest

import numpy as np

from model import packer, performance, reference, workloads

LIMIT_CYCLES = 380


def butterfly_positions(row, column):
    positions = []
    place = column & 31
    for stage in range(5):
        place = (place & ~(1 << stage)) | (row & (1 << stage))
        positions.append(place)
    return positions


class PerformanceTest(unittest.TestCase):
    def test_conflict_rule(self):
        print("  conflict rule against butterfly paths", flush=True)
        for row_a in range(reference.LANES):
            for row_b in range(reference.LANES):
                if row_a == row_b:
                    continue
                for column_a in range(32):
                    for column_b in range(32):
                        paths_a = butterfly_positions(row_a, column_a)
                        paths_b = butterfly_positions(row_b, column_b)
                        collide = column_a != column_b and any(
                            a == b for a, b in zip(paths_a, paths_b))
                        self.assertEqual(performance.conflict(row_a, column_a, row_b, column_b), collide)

    def test_benchmark(self):
        matrix, tokens = workloads.benchmark()
        result = performance.simulate(packer.pack(matrix), tokens)
        print(f"  benchmark {result.cycles} cycles, densest row {result.densest_weights}, "
              f"stall share {result.stall_share:.3f}", flush=True)
        self.assertTrue(np.array_equal(result.sums, reference.sums(matrix, tokens)))
        self.assertLessEqual(result.cycles, LIMIT_CYCLES)
        self.assertGreaterEqual(result.cycles, result.densest_weights)

    def test_dr1_padded(self):
        matrix, tokens = workloads.dr1_skewed()
        result = performance.simulate(packer.pack(matrix), tokens)
        print(f"  padded DR-1 matrix {result.cycles} cycles", flush=True)
        self.assertTrue(np.array_equal(result.sums, reference.sums(matrix, tokens)))

    def test_dr1_unpadded_stops(self):
        matrix, tokens = workloads.dr1_skewed()
        image = packer.pack(matrix, pad=False)
        print("  unpadded DR-1 matrix must stop making progress", flush=True)
        with self.assertRaises(performance.NoProgress) as caught:
            performance.simulate(image, tokens)
        print("  " + str(caught.exception).splitlines()[0], flush=True)

    def test_widest_rule_completes(self):
        widest = (packer.PAD_RULES[-1],)
        generator = np.random.default_rng(51)
        cases = [("benchmark",) + workloads.benchmark(), ("DR-1",) + workloads.dr1_skewed()]
        matrix = workloads.random_matrix(generator, 1024, 0.2)
        cases.append(("1024 columns at 0.2", matrix, workloads.random_tokens(generator, 1024)))
        for name, matrix, tokens in cases:
            result = performance.simulate(packer.pack(matrix, rules=widest), tokens)
            print(f"  {name} under the widest rule: {result.cycles} cycles", flush=True)
            self.assertTrue(np.array_equal(result.sums, reference.sums(matrix, tokens)))

    def test_sparse_and_empty(self):
        generator = np.random.default_rng(41)
        for columns, density in ((1024, 0.02), (32, 1.0), (512, 0.0)):
            matrix = workloads.random_matrix(generator, columns, density)
            tokens = workloads.random_tokens(generator, columns)
            result = performance.simulate(packer.pack(matrix), tokens)
            print(f"  {columns} columns at {density}: {result.cycles} cycles", flush=True)
            self.assertTrue(np.array_equal(result.sums, reference.sums(matrix, tokens)))


if __name__ == "__main__":
    unittest.main(verbosity=2)
