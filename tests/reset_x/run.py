#!/usr/bin/env python3
# Four-state reset simulation

import argparse
import os
import re
import shutil
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BUILD = Path("build/reset_x")
TOP = "svu_top_reset_x_tb"
TESTBENCH = "tests/reset_x/svu_top_reset_x_tb.sv"
SIMULATION_SECONDS = 120

FAULTS = {
    "skip_lite_reset": "hold lite_rst_n high at power-up, so that only the core reset is applied",
    "x_arvalid": "leave axil_arvalid unknown for the whole run",
}

# Kit files of the clock-gate cell and the primitives that it uses
KIT_FILES = (
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
)

# Compiler notes that change no result
# A constant select only widens the sensitivity of an always_comb block, and
# the kit's specify paths carry no delay in this simulation.
KNOWN_NOTES = {
    "sorry: constant selects in always_* processes": "constant selects in always_* processes (sensitivity widened)",
    "sorry: ifnone with an edge-sensitive path": "ifnone edge paths in the kit's specify blocks (ignored)",
}


def parse_arguments():
    faults = "\n".join(f"  {name:16} {text}" for name, text in FAULTS.items())
    parser = argparse.ArgumentParser(
        description="Simulate svu_top in Icarus Verilog through both resets and fail if a control output "
        "is unknown (X or Z) after them.",
        epilog=f"faults:\n{faults}\n\nA run with a fault must end in FAIL, which shows that the check sees it.",
        formatter_class=argparse.RawDescriptionHelpFormatter,
    )
    parser.add_argument("--fault", choices=sorted(FAULTS), help="inject one fault")
    return parser.parse_args()


def fail(reason, start):
    print(f"reset-x: FAIL ({reason}, {time.monotonic() - start:.1f} s)", flush=True)
    sys.exit(1)


def find_sources(start):
    sources = [TESTBENCH]
    for pattern in ("rtl/common/*.sv", "rtl/tile/*.sv", "rtl/top/*.sv"):
        found = sorted(str(path) for path in Path(".").glob(pattern))
        if not found:
            fail(f"no files match {pattern}", start)
        sources += found
    sources += ["tb/models/fakeram_256x128.sv", "tb/models/fakeram_256x64.sv"]

    # Read the clock-gate cell from the installed kit
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set, so the kit's clock-gate cell cannot be found", start)
    cell_folder = Path(flow_home) / "platforms/asap7/verilog/stdcell"
    for name in KIT_FILES:
        sources.append(str(cell_folder / name))

    for source in sources:
        if not Path(source).is_file():
            fail(f"missing source {source}", start)
    return sources


def find_tools(start):
    compiler = shutil.which("iverilog")
    if compiler is None:
        fail("iverilog is not on PATH", start)
    simulator = Path(compiler).with_name("vvp")
    if not simulator.is_file():
        fail(f"no vvp next to {compiler}", start)

    # Require Icarus Verilog 13
    # Version 12 leaves the delayed signals of the kit's timing checks
    # undriven, so the clock-gate cell would not pass the clock.
    banner = subprocess.run([compiler, "-V"], capture_output=True, text=True).stdout.splitlines()
    match = re.search(r"version (\d+)\.(\d+)", banner[0] if banner else "")
    if match is None:
        fail(f"cannot read the version of {compiler}", start)
    if int(match.group(1)) < 13:
        fail(f"{compiler} is version {match.group(1)}.{match.group(2)}, and 13 or later is needed", start)
    print(f"reset-x: Icarus Verilog {match.group(1)}.{match.group(2)} at {Path(compiler).parent}", flush=True)
    return compiler, str(simulator)


def compile_bench(compiler, sources, start):
    image = BUILD / f"{TOP}.vvp"
    command = [compiler, "-g2012", "-s", TOP, "-o", str(image)] + sources
    print(f"reset-x: compiling {len(sources)} files into {image}", flush=True)
    result = subprocess.run(command, capture_output=True, text=True)
    (BUILD / "compile.log").write_text(result.stdout + result.stderr)

    # Count the known notes and show every other line
    counts = dict.fromkeys(KNOWN_NOTES, 0)
    for line in (result.stdout + result.stderr).splitlines():
        known = next((note for note in KNOWN_NOTES if note in line), None)
        if known:
            counts[known] += 1
        else:
            print(f"iverilog: {line}", flush=True)
    for note, count in counts.items():
        if count:
            print(f"iverilog: {count} notes on {KNOWN_NOTES[note]}", flush=True)

    if result.returncode != 0 or not image.is_file():
        fail(f"iverilog ended with code {result.returncode}", start)
    return image


def simulate(simulator, image, fault, start):
    command = [simulator, "-n", str(image), f"+fault={fault or 'none'}"]
    print(f"reset-x: simulating, fault {fault or 'none'}", flush=True)
    log_lines = []
    process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)

    # Stop a simulation that hangs
    timer = threading.Timer(SIMULATION_SECONDS, process.kill)
    timer.start()
    for line in process.stdout:
        log_lines.append(line)
        print(line, end="", flush=True)
    code = process.wait()
    timer.cancel()
    (BUILD / "simulation.log").write_text("".join(log_lines))

    verdicts = [line.strip() for line in log_lines if line.startswith("RESET-X ")]
    if code != 0 and not verdicts:
        fail(f"vvp ended with code {code} and no verdict", start)
    if verdicts != ["RESET-X PASS"]:
        fail("the testbench reported FAIL, see build/reset_x/simulation.log", start)
    if code != 0:
        fail(f"vvp ended with code {code}", start)


def main():
    arguments = parse_arguments()
    start = time.monotonic()
    os.chdir(ROOT)

    compiler, simulator = find_tools(start)
    BUILD.mkdir(parents=True, exist_ok=True)
    sources = find_sources(start)
    image = compile_bench(compiler, sources, start)
    simulate(simulator, image, arguments.fault, start)
    print(f"reset-x: PASS ({time.monotonic() - start:.1f} s)", flush=True)


if __name__ == "__main__":
    main()
