# Packer tests

import unittest

import numpy as np

from model import packer, performance, reference, workloads
from model.packer import row_of


def lane_stream(rows, row):
    tile, lane = packer.position(row)
    shift = 96 * tile + packer.SLOT_BITS * lane
    slot_mask = (1 << packer.SLOT_BITS) - 1
    bits = 0
    for r, word in enumerate(rows):
        bits |= ((word >> shift) & slot_mask) << (packer.SLOT_BITS * r)
    return list(bits.to_bytes(len(rows) * packer.SLOT_BITS // 8, "little"))


class PackerTest(unittest.TestCase):
    def matrices(self):
        yield "benchmark", workloads.benchmark()[0]
        yield "dr1_skewed", workloads.dr1_skewed()[0]
        for columns, density, seed in ((32, 1.0, 11), (1024, 0.2, 12), (256, 0.05, 13), (512, 0.0, 14)):
            generator = np.random.default_rng(seed)
            yield f"{columns} columns at {density}", workloads.random_matrix(generator, columns, density)

    def test_round_trip(self):
        for name, matrix in self.matrices():
            image = packer.pack(matrix)
            print(f"  round trip {name}: {image.stream_rows} stream rows", flush=True)
            self.assertTrue(np.array_equal(packer.unpack(image.rows, matrix.shape[1]), matrix))
            beats = image.fill_beats()
            self.assertEqual(len(beats), 3 * image.stream_rows)
            rebuilt = [beats[3 * r] | beats[3 * r + 1] << 256 | beats[3 * r + 2] << 512
                       for r in range(image.stream_rows)]
            self.assertEqual(rebuilt, image.rows)

    def test_padding_only_before_weights(self):
        for name, matrix in self.matrices():
            image = packer.pack(matrix)
            print(f"  padding positions {name}: {sum(image.padding)} bytes", flush=True)
            for row in range(matrix.shape[0]):
                stream = lane_stream(image.rows, row)
                kinds, _, _ = performance.parse_stream(stream, image.segments)
                length = len(kinds)
                self.assertEqual(stream[:length], image.streams[row])
                self.assertTrue(all(byte == 0 for byte in stream[length:]), f"row {row} tail")
                for index, kind in enumerate(kinds):
                    if kind == performance.PADDING:
                        self.assertEqual(stream[index], 0)
                        self.assertNotEqual(kinds[index + 1], performance.BITMAP,
                                            f"row {row} padding before a bitmap at byte {index}")
                self.assertEqual(kinds.count(performance.PADDING), image.padding[row])
                natural = [byte for byte, kind in zip(stream, kinds) if kind != performance.PADDING]
                self.assertEqual(natural, [item[2] for item in packer.lane_items(matrix[row].tolist())])

    def test_padding_rule_holds(self):
        for name, matrix in self.matrices():
            image = packer.pack(matrix)
            parsed = [performance.parse_stream(stream, image.segments) for stream in image.streams]
            longest = max(len(kinds) for kinds, _, _ in parsed)
            smallest = []
            for p in range(longest + packer.BUFFER_BYTES + 1):
                smallest.append(min(columns[p] if p < len(columns) else packer.NO_CURSOR
                                    for _, columns, _ in parsed))
            lookahead, lead = image.rule
            print(f"  padding rule {name}: lookahead {lookahead}, lead {lead}", flush=True)
            for row, (kinds, columns, _) in enumerate(parsed):
                for q, kind in enumerate(kinds):
                    if kind == performance.WEIGHT:
                        limit = smallest[q + lookahead] // 8 + lead
                        self.assertLessEqual(columns[q] // 8, limit, f"row {row} byte {q}")

    def test_capacity(self):
        columns = 512
        segments = columns // 32
        self.assertEqual(packer.LANE_BYTES % segments, 0)
        weights = packer.LANE_BYTES // segments - 4
        row = row_of(3, reference.LANES - 1)

        # Fill one lane to exactly the capacity
        matrix = np.zeros((reference.ROWS, columns), dtype=np.int64)
        generator = np.random.default_rng(21)
        for segment in range(segments):
            matrix[row, 32 * segment:32 * segment + weights] = workloads.nonzero_values(generator, weights)
        image = packer.pack(matrix)
        print(f"  {packer.LANE_BYTES}-byte lane: {len(image.streams[row])} bytes, "
              f"{image.stream_rows} stream rows", flush=True)
        self.assertEqual(len(image.streams[row]), packer.LANE_BYTES)
        self.assertEqual(image.stream_rows, packer.IMAGE_ROWS)
        self.assertTrue(np.array_equal(packer.unpack(image.rows, columns), matrix))

        # Add one weight beyond it
        matrix[row, weights] = 7
        print(f"  {packer.LANE_BYTES + 1}-byte lane must be refused", flush=True)
        with self.assertRaises(packer.PackError):
            packer.pack(matrix)
        with self.assertRaises(packer.PackError):
            packer.pack(matrix, pad=False)

    def test_illegal_columns(self):
        for columns in (0, 16, 33, 100, 1056, 2048):
            print(f"  {columns} columns must be refused", flush=True)
            with self.assertRaises(packer.PackError):
                packer.check_columns(columns)
            if columns:
                with self.assertRaises(packer.PackError):
                    packer.pack(np.zeros((reference.ROWS, columns), dtype=np.int64))
        for columns in (32, 1024):
            packer.check_columns(columns)

    def test_activation_layout(self):
        generator = np.random.default_rng(31)
        tokens = workloads.random_tokens(generator, 64)
        words = packer.activation_words(tokens)
        beats = packer.activation_fill_beats(tokens)
        print(f"  activation {len(words)} words in {len(beats)} beats", flush=True)
        self.assertEqual(len(words), 16)
        self.assertEqual(len(beats), 4)
        for column in range(64):
            k, i = divmod(column, 8)
            for token in range(2):
                word = words[2 * k + token]
                self.assertEqual((word >> (8 * i)) & 0xFF, int(tokens[token, column]) & 0xFF)
                beat = beats[(2 * k + token) // 4]
                part = (beat >> (64 * ((2 * k + token) % 4))) & ((1 << 64) - 1)
                self.assertEqual(part, word)


if __name__ == "__main__":
    unittest.main(verbosity=2)
