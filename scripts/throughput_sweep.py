#!/usr/bin/env python3
# Benchmark cycles over seeds

import argparse
import concurrent.futures
import filecmp
import json
import re
import shutil
import statistics
import subprocess
import sys
import tempfile
import time
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from model import gen_cases, report, workloads  # noqa: E402

DESIGN = ROOT / "designs/svu_top.json"
WORK = ROOT / "build/throughput"
LIMIT_CYCLES = report.LIMIT_CYCLES
BUILD_SECONDS = 1800
RUN_SECONDS = 120
FIGURE = re.compile(r"^FIGURE matvec_cycles (\d+)\s*$", re.M)
CASE_FILES = ("params.hex", "weight_fill.hex", "activation_fill.hex", "expected_results.hex", "matrix.hex")

# Clock-gate cell model
# The kit's model is written for an event simulator with timing checks, so
# the cell is written here as a latch that is open while CLK is low and an
# AND gate.
CLOCK_GATE_MODEL = """\
`timescale 1ns/1ps
module ICGx1_ASAP7_75t_R (output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  logic enable_latch;
  always_latch if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
"""
SRAM_MODELS = ("tb/models/fakeram_256x128.sv", "tb/models/fakeram_256x64.sv")


class Failure(Exception):
    pass


def say(text):
    print(f"throughput: {text}", flush=True)


def parse_arguments():
    parser = argparse.ArgumentParser(
        description="Run the bench's workload test on the benchmark matrix of every seed in a range, and "
        f"count the seeds over {LIMIT_CYCLES} cycles at the ports and in the performance model.",
        epilog="Each seed's case is written by model.gen_cases as it writes tests/cases/workload for the fixed "
        f"seed {workloads.BENCHMARK_SEED}, and the bench runs from a temporary folder that holds it. Any seed "
        "whose run fails, or prints no figure, fails the sweep.",
    )
    parser.add_argument("--first", type=int, default=0, help="first seed (default 0)")
    parser.add_argument("--last", type=int, default=999, help="last seed (default 999)")
    parser.add_argument("--jobs", type=int, default=3, help="seeds run at once (default 3)")
    parser.add_argument("--bench", type=Path, help="a bench binary built already, instead of building one")
    parser.add_argument("--work", type=Path, default=WORK, help=f"work folder (default {WORK.relative_to(ROOT)})")
    return parser.parse_args()


# Workload case of one seed
# This is gen_cases.workload_case with the seed as a parameter.
def seed_case(seed):
    matrix, tokens = workloads.benchmark(seed=seed)
    generator = np.random.default_rng(seed + 100)
    vectors = [tokens] + [workloads.random_tokens(generator, matrix.shape[1]) for _ in range(2)]
    return matrix, vectors


def write_seed_case(seed, directory):
    name = f"workload_seed_{seed}"
    gen_cases.CASES[name] = lambda: seed_case(seed)
    try:
        gen_cases.write_case(name, directory)
    finally:
        del gen_cases.CASES[name]


# Check that the fixed seed gives the project's own workload case
def check_case_generator(work):
    ours = work / "check" / "seed"
    theirs = work / "check" / "workload"
    write_seed_case(workloads.BENCHMARK_SEED, ours)
    gen_cases.write_case("workload", theirs)
    _, mismatch, errors = filecmp.cmpfiles(ours, theirs, CASE_FILES, shallow=False)
    if mismatch or errors:
        raise Failure(f"seed {workloads.BENCHMARK_SEED} does not give the workload case: {mismatch + errors}")
    say(f"seed {workloads.BENCHMARK_SEED} gives the same case files as model.gen_cases workload")


def build_bench(design, work, jobs):
    verilator = shutil.which("verilator")
    if verilator is None:
        raise Failure("verilator is not on PATH")
    models = work / "models.sv"
    models.write_text(CLOCK_GATE_MODEL)
    bench = design["bench"]
    sources = [str(models)] + [str(ROOT / path) for path in SRAM_MODELS]
    sources += [str(ROOT / path) for path in design["files"] + bench["files"]]
    command = [verilator, "--binary", "--timing", "--timescale", bench.get("timescale", "1ns/1ps"),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-initial", "unique", "--x-assign", "unique",
               "-j", str(jobs), "--Mdir", str(work / "obj"), "--top-module", bench["top"], "-o", "bench"] + sources
    say(f"building the bench from {len(sources)} files in {work / 'obj'}")
    start = time.monotonic()
    with open(work / "build.log", "w") as log:
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, timeout=BUILD_SECONDS)
    binary = work / "obj" / "bench"
    if result.returncode != 0 or not binary.is_file():
        raise Failure(f"verilator ended with code {result.returncode}, see {work / 'build.log'}")
    say(f"bench built in {time.monotonic() - start:.0f} s")
    return binary


# Run one seed at the ports and in the model
def run_seed(seed, binary, period_ns):
    with tempfile.TemporaryDirectory(prefix=f"throughput_{seed}_") as folder:
        write_seed_case(seed, Path(folder) / "tests" / "cases" / "workload")
        command = [str(binary), "+verilator+seed+1", "+test=workload", f"+period_ns={period_ns}"]
        try:
            result = subprocess.run(command, cwd=folder, capture_output=True, text=True, timeout=RUN_SECONDS)
        except subprocess.TimeoutExpired:
            return seed, None, None, None, f"bench did not finish in {RUN_SECONDS} s"
    output = result.stdout + result.stderr
    lines = [line for line in output.splitlines() if line.strip()]
    figure = FIGURE.search(output)
    if result.returncode != 0 or "BENCH FAIL" in output or "BENCH PASS" not in lines[-10:] or figure is None:
        reason = next((line for line in lines if "BENCH FAIL" in line), lines[-1] if lines else "no output")
        return seed, None, None, None, f"bench exit {result.returncode}: {reason}"
    _, model_cycles, densest, _ = report.run_seed(seed)
    return seed, int(figure.group(1)), model_cycles, densest, None


def summarize(name, cycles_by_seed):
    cycles = list(cycles_by_seed.values())
    over = sorted(seed for seed, count in cycles_by_seed.items() if count > LIMIT_CYCLES)
    worst = max(cycles_by_seed, key=lambda seed: (cycles_by_seed[seed], -seed))
    say(f"{name}: {len(over)} of {len(cycles)} seeds over {LIMIT_CYCLES} cycles "
        f"({100 * len(over) / len(cycles):.1f}%), worst seed {worst} with {cycles_by_seed[worst]} cycles, "
        f"min {min(cycles)}, median {statistics.median(cycles)}, max {max(cycles)}")
    say(f"{name}: seeds over {LIMIT_CYCLES}: {over}")


def main():
    arguments = parse_arguments()
    start = time.monotonic()
    design = json.loads(DESIGN.read_text())
    period_ns = design["clocks"][0]["period_ns"]
    seeds = list(range(arguments.first, arguments.last + 1))
    work = arguments.work.resolve()
    try:
        if not seeds:
            raise Failure("no seeds in the range")
        work.mkdir(parents=True, exist_ok=True)
        check_case_generator(work)
        binary = arguments.bench.resolve() if arguments.bench else build_bench(design, work, arguments.jobs)
        if not binary.is_file():
            raise Failure(f"no bench binary at {binary}")
    except (Failure, subprocess.TimeoutExpired) as failure:
        say(f"FAIL ({failure})")
        return 1

    # Run the seeds
    say(f"running seeds {seeds[0]} to {seeds[-1]} on {arguments.jobs} workers with {binary}")
    ports = {}
    model = {}
    densest = {}
    failures = {}
    with concurrent.futures.ProcessPoolExecutor(arguments.jobs) as pool:
        futures = [pool.submit(run_seed, seed, binary, period_ns) for seed in seeds]
        for done, future in enumerate(concurrent.futures.as_completed(futures), 1):
            try:
                seed, port_cycles, model_cycles, rows, reason = future.result()
            except Exception as error:
                seed = seeds[futures.index(future)]
                port_cycles, reason = None, f"{type(error).__name__}: {error}"
            if reason:
                failures[seed] = reason
                say(f"seed {seed}: FAIL {reason} ({done} of {len(seeds)})")
                continue
            ports[seed] = port_cycles
            model[seed] = model_cycles
            densest[seed] = rows
            say(f"seed {seed}: {port_cycles} cycles at the ports, {model_cycles} in the model, densest row "
                f"{rows} ({done} of {len(seeds)})")

    # Report the figures
    if ports:
        summarize("ports", ports)
        summarize("model", model)
        differences = [ports[seed] - model[seed] for seed in ports]
        say(f"ports less model: min {min(differences)}, median {statistics.median(differences)}, "
            f"max {max(differences)}")
        worst = max(ports, key=lambda seed: (ports[seed], -seed))
        say(f"worst seed {worst}: densest row {densest[worst]}, {ports[worst]} cycles at the ports, "
            f"{model[worst]} in the model")
        if workloads.BENCHMARK_SEED in ports:
            say(f"benchmark seed {workloads.BENCHMARK_SEED}: {ports[workloads.BENCHMARK_SEED]} cycles at the ports")
    elapsed = time.monotonic() - start
    if failures:
        say(f"FAIL: {len(failures)} of {len(seeds)} seeds failed ({elapsed:.0f} s): {sorted(failures)}")
        return 1
    say(f"PASS: {len(seeds)} seeds in {elapsed:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
