# Performance model report

import multiprocessing
import statistics
import sys

import numpy as np

from model import packer, performance, reference, workloads

LIMIT_CYCLES = 380
SEEDS = 50
WORKERS = 4


def describe(result):
    reasons = ", ".join(f"{name} {count}" for name, count in sorted(result.stall_reasons.items()))
    return (f"{result.cycles} cycles, densest row {result.densest_weights} weights, "
            f"critical row {result.critical_row} issues {result.critical_first_issue}.."
            f"{result.critical_last_issue}, {result.critical_stalls} stall cycles "
            f"({100 * result.stall_share:.1f}%: {reasons or 'none'})")


def run_seed(seed, decoder=performance.DEFAULT_DECODER):
    matrix, tokens = workloads.benchmark(seed=seed)
    image = packer.pack(matrix)
    result = performance.simulate(image, tokens, decoder=decoder)
    if not np.array_equal(result.sums, reference.sums(matrix, tokens)):
        raise AssertionError(f"seed {seed}: model sums differ from the reference")
    return seed, result.cycles, result.densest_weights, image.rule


def main():
    print(f"lane stream buffer {packer.BUFFER_BYTES} bytes, decoder {performance.DEFAULT_DECODER}, "
          f"padding rules {packer.PAD_RULES}", flush=True)

    # Run the benchmark product
    matrix, tokens = workloads.benchmark()
    image = packer.pack(matrix)
    result = performance.simulate(image, tokens)
    exact = np.array_equal(result.sums, reference.sums(matrix, tokens))
    print(f"benchmark (seed {workloads.BENCHMARK_SEED}): {describe(result)}, "
          f"{image.stream_rows} stream rows, rule {image.rule}, sums exact: {exact}", flush=True)

    # Compare decoders on the benchmark
    for decoder in performance.DECODERS:
        cycles = performance.simulate(image, tokens, decoder=decoder).cycles
        print(f"  decoder {decoder}: {cycles} cycles", flush=True)

    # Compare against the widest safe padding rule
    widest = packer.pack(matrix, rules=(packer.PAD_RULES[-1],))
    print(f"  widest rule {widest.rule}: {describe(performance.simulate(widest, tokens))}", flush=True)

    # Run the DR-1 skewed matrix padded and unpadded
    matrix, tokens = workloads.dr1_skewed()
    image = packer.pack(matrix)
    result = performance.simulate(image, tokens)
    exact = np.array_equal(result.sums, reference.sums(matrix, tokens))
    print(f"DR-1 skewed, padded: {describe(result)}, {image.stream_rows} stream rows, "
          f"padding {sum(image.padding)} bytes, sums exact: {exact}", flush=True)
    try:
        performance.simulate(packer.pack(matrix, pad=False), tokens)
        print("DR-1 skewed, unpadded: completed, the no-progress detector did not fire", flush=True)
        failed = True
    except performance.NoProgress as stop:
        lines = str(stop).splitlines()
        print("DR-1 skewed, unpadded: NoProgress raised", flush=True)
        for line in lines[:2]:
            print("  " + line[:160], flush=True)
        failed = False

    # Spread the benchmark over seeds
    print(f"benchmark over {SEEDS} seeds on {WORKERS} workers", flush=True)
    with multiprocessing.Pool(WORKERS) as pool:
        runs = pool.map(run_seed, range(1, SEEDS + 1))
    cycles = [c for _, c, _, _ in runs]
    densest = [d for _, _, d, _ in runs]
    over = [(s, c) for s, c, _, _ in runs if c > LIMIT_CYCLES]
    fallback = [s for s, _, _, rule in runs if rule != packer.PAD_RULES[0]]
    print(f"  cycles min {min(cycles)}, median {statistics.median(cycles)}, "
          f"mean {statistics.mean(cycles):.1f}, max {max(cycles)}", flush=True)
    print(f"  densest row min {min(densest)}, median {statistics.median(densest)}, max {max(densest)}", flush=True)
    print(f"  overhead beyond the densest row min {min(c - d for c, d in zip(cycles, densest))}, "
          f"max {max(c - d for c, d in zip(cycles, densest))}", flush=True)
    print(f"  over {LIMIT_CYCLES} cycles: {len(over)} of {SEEDS} {over}", flush=True)
    print(f"  seeds packed with the widest rule: {fallback}", flush=True)
    for low in range(min(cycles) // 10 * 10, max(cycles) + 1, 10):
        count = sum(1 for c in cycles if low <= c < low + 10)
        print(f"  {low}..{low + 9}: {'#' * count} {count}", flush=True)

    # Spread the other decoders over the same seeds
    others = [decoder for decoder in performance.DECODERS if decoder != performance.DEFAULT_DECODER]
    print(f"other decoders over {SEEDS} seeds", flush=True)
    with multiprocessing.Pool(WORKERS) as pool:
        runs = pool.starmap(run_seed, [(seed, decoder) for decoder in others for seed in range(1, SEEDS + 1)])
    for index, decoder in enumerate(others):
        cycles = [c for _, c, _, _ in runs[index * SEEDS:(index + 1) * SEEDS]]
        over = sum(1 for c in cycles if c > LIMIT_CYCLES)
        print(f"  decoder {decoder}: cycles min {min(cycles)}, median {statistics.median(cycles)}, "
              f"max {max(cycles)}, over {LIMIT_CYCLES} cycles: {over} of {SEEDS}", flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
