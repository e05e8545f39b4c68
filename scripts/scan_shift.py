#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

import numpy

ROOT = Path(__file__).resolve().parents[1]
WORK = Path("build/scan-work")
KIT = "platforms/asap7"
BENCH = "scan_shift_bench"

DESIGNS = {"tile": "svu_tile", "top": "svu_top"}
FINAL_NETLISTS = {"tile": "build/flow-tile/final.v", "top": "build/flow-top/final.v"}
SRAM_MODELS = {
    "fakeram_256x128": "tb/models/fakeram_256x128.sv",
    "fakeram_256x64": "tb/models/fakeram_256x64.sv",
}

# Kit Liberty read for the cell models, by family and threshold voltage
LIBERTY_FAMILIES = ("AO", "OA", "SIMPLE", "INVBUF", "SEQ")
THRESHOLDS = ("RVT", "LVT", "SLVT")

# Scan feedthroughs of the tile, as wire paths from input to output
TILE_FEEDTHROUGHS = (("ft_south_scan_in", "ft_north_scan_in"), ("ft_north_scan_out", "ft_south_scan_out"))
TILE_CONSTANTS = {"ft_north_scan_en": "1"}

# Shift this many bits beyond the longest possible chain
# Every delay is then checked on at least 256 random bits, which a wrong
# delay matches with a probability of 2^-256.
COMPARED_BITS = 256

COMPILE_SECONDS = 3600
SIMULATION_SECONDS = 3600

SCAN_FLOP = re.compile(r"^SDFH")
OTHER_SEQUENTIAL = re.compile(r"^(DFF|DHL|DLL|SDFL)")
CLOCK_GATE = re.compile(r"^ICG")
SUPPLY_PINS = ("VDD", "VSS")

# Clock-gate cell model
# read_liberty leaves the kit's ICG cells out, because their latch output
# has no function in the Liberty, so the cell is written here as a latch
# that is open while CLK is low and an AND gate.
CLOCK_GATE_MODEL = """\
module {name} (CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  reg enable_latch;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
"""

HELP_EPILOG = """\
The chains are every scan_in[i] to scan_out[i] pair of the netlist's ports.
Each chain's length is the delay at which its scan_out repeats its scan_in,
found by correlation, and every bit after that delay must match, inverted
once for each flop. The sum of the lengths must equal the number of scan
flops in the netlist, counted through the hierarchy. At the tile level the
scan feedthroughs must pass their inputs straight through.

Until the routed netlists exist, give the placed databases, from which
openroad writes stand-in netlists into the work folder:

  scripts/scan_shift.py tile --netlist build/flow-tile/6_place.odb
  scripts/scan_shift.py top --netlist build/flow-top/6_place.odb \\
      --tile-netlist build/flow-tile/6_place.odb

A cut chain must fail. --cut ties one scan flop's SI low in a copy of the
netlist. On the placed tile,

  scripts/scan_shift.py tile --netlist build/flow-tile/6_place.odb \\
      --cut 'u_chain/tail_q[90]$_DFF_P_'

fails chain 1 (no delay repeats the pattern) and finds 4,020 of the 5,360
scan flops on the chains.

Verilator is the default. --simulator icarus serves to cross-check the tile,
which takes Icarus about 10 minutes, and is far too slow for the top.
"""


class Failure(Exception):
    pass


def say(text):
    print(f"scan-shift: {text}", flush=True)


def parse_arguments():
    parser = argparse.ArgumentParser(
        description="Shift a random pattern through every scan chain of a gate-level netlist and fail on a "
        "broken chain.",
        epilog=HELP_EPILOG,
        formatter_class=argparse.RawDescriptionHelpFormatter,
    )
    parser.add_argument("level", choices=sorted(DESIGNS), help="the tile alone, or the top with its eight tiles")
    parser.add_argument("--netlist", help="netlist (.v) or database (.odb) of the level, its final.v by default")
    parser.add_argument("--tile-netlist", help="the tile's netlist or database for a top run, its final.v by default")
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator")
    parser.add_argument("--cut", metavar="INSTANCE", help="tie this scan flop's SI low in a copy of the netlist")
    parser.add_argument("--seed", type=int, default=1, help="seed of the random pattern")
    parser.add_argument("--work", help=f"work folder, {WORK}/LEVEL by default")
    return parser.parse_args()


# Netlist reading

TOKEN = re.compile(
    r"\s*(?:(//[^\n]*|/\*.*?\*/)|(\\\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|([()\[\]{}:;,.=#])|(\S))",
    re.S,
)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = []


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.connected = False
        self.supplies = set()
        self.scan_input = None


class Netlist:
    def __init__(self, path):
        self.path = path
        self.text = path.read_text()
        self.modules = {}
        self.parse()

    def error(self, position, reason):
        line = self.text.count("\n", 0, position) + 1
        raise Failure(f"{self.path} line {line}: {reason}")

    def statements(self):
        statement = []
        for match in TOKEN.finditer(self.text):
            if match.group(1):
                continue
            if match.group(6):
                self.error(match.start(6), f"unexpected character {match.group(6)!r}")
            index = match.lastindex
            statement.append((match.group(index), match.start(index), match.end(index)))
            if statement[-1][0] in (";", "endmodule"):
                yield statement
                statement = []
        if statement:
            self.error(statement[0][1], "statement without an end")

    def parse(self):
        module = None
        for statement in self.statements():
            keyword = statement[0][0]
            if module is None:
                if keyword != "module" or len(statement) < 3:
                    self.error(statement[0][1], f"expected a module, found {keyword!r}")
                module = Module(unescape(statement[1][0]))
                if module.name in self.modules:
                    self.error(statement[0][1], f"module {module.name} defined twice")
            elif keyword == "endmodule":
                self.modules[module.name] = module
                module = None
            elif keyword in ("input", "output", "inout"):
                self.read_ports(module, keyword, statement)
            elif keyword in ("wire", "assign"):
                continue
            elif keyword[0] == "\\" or re.match(r"[A-Za-z_]", keyword):
                module.instances.append(self.read_instance(statement))
            else:
                self.error(statement[0][1], f"cannot parse a statement that begins with {keyword!r}")
        if module is not None:
            self.error(len(self.text), f"module {module.name} has no endmodule")
        if not self.modules:
            raise Failure(f"{self.path} holds no module")

    def read_ports(self, module, direction, statement):
        words = [token[0] for token in statement[1:-1]]
        low, high = 0, 0
        if words and words[0] == "[":
            if len(words) < 5 or words[2] != ":" or words[4] != "]":
                self.error(statement[0][1], "cannot parse a port range")
            high, low = int(words[1]), int(words[3])
            if high < low:
                self.error(statement[0][1], "port range runs upward")
            words = words[5:]
        for name in words:
            if name != ",":
                module.ports[unescape(name)] = (direction, high, low)

    def read_instance(self, statement):
        words = [token[0] for token in statement]
        if len(words) < 5 or words[2] != "(" or words[-2] != ")":
            self.error(statement[0][1], f"cannot parse the instance statement of {words[0]}")
        instance = Instance(unescape(words[0]), unescape(words[1]))
        position = 3
        while position < len(words) - 2:
            if words[position] != "." or words[position + 2] != "(":
                self.error(statement[position][1], f"cannot parse a connection of {instance.name}")
            pin = words[position + 1]
            depth = 1
            end = position + 3
            while depth:
                if end >= len(words) - 1:
                    self.error(statement[position][1], f"unbalanced connection of {instance.name}")
                depth += {"(": 1, ")": -1}.get(words[end], 0)
                end += 1
            expression = statement[position + 3:end - 1]
            if pin in SUPPLY_PINS:
                instance.supplies.add(pin)
            elif expression:
                instance.connected = True
            if pin == "SI":
                instance.scan_input = (statement[position + 2][2], statement[end - 1][1])
            position = end
            if words[position] == ",":
                position += 1
        return instance


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def write_stand_in(database, netlist, work):
    openroad = shutil.which("openroad")
    if openroad is None:
        raise Failure("openroad is not on PATH, so the database cannot be written out")
    if not database.is_file():
        raise Failure(f"missing database {database}")
    script = work / "write_netlist.tcl"
    script.write_text(f"read_db {database}\nwrite_verilog {netlist}\nexit\n")
    say(f"writing the netlist of {database} into {netlist}")
    result = subprocess.run([openroad, "-no_init", "-threads", "1", "-exit", str(script)],
                            capture_output=True, text=True)
    (work / "write_netlist.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not netlist.is_file():
        raise Failure(f"openroad ended with code {result.returncode}, see {work}/write_netlist.log")


def read_netlist(path, name, work):
    path = Path(path)
    if path.suffix == ".odb":
        netlist = work / f"{name}_{path.stem}.v"
        write_stand_in(path, netlist, work)
        path = netlist
    if not path.is_file():
        raise Failure(f"missing netlist {path}")
    say(f"reading {path}")
    netlist = Netlist(path)
    if name not in netlist.modules:
        raise Failure(f"{path} has no module {name}")
    return netlist


# Cell models

def write_cell_models(work):
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise Failure("FLOW_HOME is not set, so the kit's Liberty cannot be found")
    yosys = shutil.which("yosys")
    if yosys is None:
        raise Failure("yosys is not on PATH")
    liberty_folder = Path(flow_home) / KIT / "lib/NLDM"
    commands = []
    for family in LIBERTY_FAMILIES:
        for threshold in THRESHOLDS:
            found = sorted(liberty_folder.glob(f"asap7sc7p5t_{family}_{threshold}_TT_nldm_*.lib*"))
            if not found:
                raise Failure(f"no typical Liberty of {family} {threshold} in {liberty_folder}")
            commands.append(f"read_liberty -ignore_miss_func {found[-1]}")
    models = work / "cell_models.v"
    commands.append(f"write_verilog -noattr {models}")
    say(f"writing cell models from {len(commands) - 1} Liberty files into {models}")
    result = subprocess.run([yosys, "-q", "-p", "; ".join(commands)], capture_output=True, text=True)
    (work / "cell_models.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not models.is_file():
        raise Failure(f"yosys ended with code {result.returncode}, see {work}/cell_models.log")
    names = set(re.findall(r"^module (\S+?)\(", models.read_text(), re.M))
    if not names:
        raise Failure(f"{models} holds no cell model")
    return models, names


def write_extra_models(netlists, cell_names, work):
    defined = set(cell_names)
    for netlist in netlists:
        defined |= set(netlist.modules)
    masters = {}
    for netlist in netlists:
        for module in netlist.modules.values():
            for instance in module.instances:
                masters.setdefault(instance.master, []).append(instance)

    # Write the clock gates and empty physical-only cells
    lines = []
    sources = []
    physical = []
    for master, instances in sorted(masters.items()):
        if master in defined:
            continue
        if CLOCK_GATE.match(master):
            lines.append(CLOCK_GATE_MODEL.format(name=master))
        elif master in SRAM_MODELS:
            sources.append(SRAM_MODELS[master])
        elif not any(instance.connected for instance in instances):
            supplies = sorted(set().union(*(instance.supplies for instance in instances)))
            declarations = "".join(f"  input {pin};\n" for pin in supplies)
            lines.append(f"module {master} ({', '.join(supplies)});\n{declarations}endmodule\n")
            physical.append(f"{master} ({len(instances)})")
        else:
            raise Failure(f"no model of {master}, which {instances[0].name} and {len(instances) - 1} more use")
    for source in sources:
        if not Path(source).is_file():
            raise Failure(f"missing SRAM model {source}")
    if physical:
        say(f"physical-only cells left empty: {', '.join(physical)}")
    extra = work / "extra_models.v"
    extra.write_text("// Written by scripts/scan_shift.py\n\n" + "\n".join(lines))
    return [str(extra)] + sources


# Flop count through the hierarchy

def count_flops(netlists, top):
    modules = {}
    for netlist in netlists:
        modules.update(netlist.modules)
    counts = {}

    def count(name):
        if name not in counts:
            scan, other = 0, []
            for instance in modules[name].instances:
                if SCAN_FLOP.match(instance.master):
                    scan += 1
                elif OTHER_SEQUENTIAL.match(instance.master):
                    other.append(f"{instance.name} ({instance.master})")
                elif instance.master in modules:
                    inner_scan, inner_other = count(instance.master)
                    scan += inner_scan
                    other += [f"{instance.name}/{entry}" for entry in inner_other]
            counts[name] = (scan, other)
        return counts[name]

    return count(top)


def cut_chain(netlists, instance_name, work):
    wanted = unescape(instance_name)
    for position, netlist in enumerate(netlists):
        for module in netlist.modules.values():
            for instance in module.instances:
                if instance.name != wanted:
                    continue
                if not SCAN_FLOP.match(instance.master):
                    raise Failure(f"{wanted} is a {instance.master}, not a scan flop")
                if instance.scan_input is None:
                    raise Failure(f"{wanted} has no SI connection to cut")
                start, end = instance.scan_input
                copy = work / f"cut_{netlist.path.name}"
                copy.write_text(netlist.text[:start] + "1'b0" + netlist.text[end:])
                say(f"tied SI of {wanted} ({instance.master} in {module.name}) low in {copy}")
                netlists[position] = Netlist(copy)
                return
    raise Failure(f"no instance {wanted} in the netlists")


# Testbench

def port_bits(ports, name):
    direction, high, low = ports[name]
    return [(name, index) for index in range(low, high + 1)]


def plan_paths(level, ports):
    for name in ("scan_in", "scan_out", "scan_en"):
        if name not in ports:
            raise Failure(f"the netlist has no port {name}")
    inputs = port_bits(ports, "scan_in")
    outputs = port_bits(ports, "scan_out")
    if [index for _, index in inputs] != [index for _, index in outputs]:
        raise Failure("scan_in and scan_out have different ranges")
    paths = [("chain", source, target) for source, target in zip(inputs, outputs)]
    constants = {}
    if level == "tile":
        for source_name, target_name in TILE_FEEDTHROUGHS:
            for name in (source_name, target_name):
                if name not in ports:
                    raise Failure(f"the tile has no port {name}")
            paths += [("wire", source, target)
                      for source, target in zip(port_bits(ports, source_name), port_bits(ports, target_name))]
        for name, value in TILE_CONSTANTS.items():
            if name not in ports:
                raise Failure(f"the tile has no port {name}")
            constants[(name, ports[name][2])] = value
    return paths, constants


def write_bench(design, ports, paths, constants, cycles, work):
    driven = sorted({source for _, source, _ in paths})
    observed = sorted({target for _, _, target in paths} | set(constants))
    stimulus_bit = {bit: position for position, bit in enumerate(driven)}
    observed_bit = {bit: position for position, bit in enumerate(observed)}

    # Connect every port
    connections = []
    for name, (direction, high, low) in ports.items():
        if name in SUPPLY_PINS:
            value = "1'b1" if name == "VDD" else "1'b0"
        elif direction == "input":
            bits = [f"stimulus[{stimulus_bit[(name, index)]}]" if (name, index) in stimulus_bit else None
                    for index in range(high, low - 1, -1)]
            if all(bits):
                value = "{" + ", ".join(bits) + "}"
            elif any(bits):
                raise Failure(f"port {name} is only partly driven")
            elif name.endswith("clk"):
                value = "clock"
            elif name == "scan_en" or name.endswith("rst_n"):
                value = f"{{{high - low + 1}{{1'b1}}}}"
            else:
                value = f"{high - low + 1}'d0"
        elif direction == "output":
            bits = [f"observed[{observed_bit[(name, index)]}]" if (name, index) in observed_bit else None
                    for index in range(high, low - 1, -1)]
            if all(bits):
                value = "{" + ", ".join(bits) + "}"
            elif any(bits):
                raise Failure(f"port {name} is only partly observed")
            else:
                value = ""
        else:
            raise Failure(f"port {name} is an inout")
        connections.append(f"    .{name}({value})")

    bench = work / f"{BENCH}.v"
    bench.write_text(f"""\
// Written by scripts/scan_shift.py
`timescale 1ns / 1ps

module {BENCH};
  reg clock;
  reg [{len(driven) - 1}:0] stimulus;
  reg [{len(driven) - 1}:0] pattern [0:{cycles - 1}];
  wire [{len(observed) - 1}:0] observed;
  integer cycle;
  integer log;

  {design} dut (
{(","+chr(10)).join(connections)}
  );

  // Drive each bit while the clock is low and sample before the edge
  initial begin
    clock = 1'b0;
    stimulus = {len(driven)}'d0;
    $readmemb("{work.resolve()}/pattern.txt", pattern);
    log = $fopen("{work.resolve()}/shift.txt", "w");
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      stimulus = pattern[cycle];
      #1 $fdisplay(log, "%b", observed);
      #4 clock = 1'b1;
      #5 clock = 1'b0;
    end
    $fclose(log);
    $display("SCAN-SHIFT DONE %0d", cycle);
    $finish;
  end
endmodule
""")
    return bench, driven, observed


def write_pattern(width, cycles, seed, work):
    generator = random.Random(seed)
    rows = [format(generator.getrandbits(width), f"0{width}b") for _ in range(cycles)]
    (work / "pattern.txt").write_text("\n".join(rows) + "\n")
    # Column 0 of a row is the highest bit, so reverse to index by bit
    return numpy.array([[int(bit) for bit in reversed(row)] for row in rows], dtype=numpy.int8)


# Compile and run

def run_logged(command, log, seconds, what):
    say(f"{what}: {' '.join(str(part) for part in command[:6])} ...")
    start = time.monotonic()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=seconds)
    except subprocess.TimeoutExpired:
        raise Failure(f"{what} ran out of its {seconds} s")
    log.write_text(result.stdout + result.stderr)
    say(f"{what} took {time.monotonic() - start:.0f} s, log {log}")
    if result.returncode != 0:
        tail = (result.stdout + result.stderr).strip().splitlines()[-5:]
        for line in tail:
            say(f"  {line}")
        raise Failure(f"{what} ended with code {result.returncode}")
    return result.stdout


def simulate(simulator, sources, blocks, work):
    if simulator == "verilator":
        verilator = shutil.which("verilator")
        if verilator is None:
            raise Failure("verilator is not on PATH")
        objects = work / "obj"
        shutil.rmtree(objects, ignore_errors=True)
        # Gate-level netlists raise many lint notes that change nothing
        command = [verilator, "--binary", "-j", "2", "--threads", "1", "--top-module", BENCH,
                   "--Mdir", str(objects), "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
                   "-Wno-UNOPTFLAT", "-Wno-LATCH", "-Wno-COMBDLY", "-Wno-PINMISSING", "-Wno-PINCONNECTEMPTY",
                   "-Wno-TIMESCALEMOD"]

        # Build the tile once for all eight places
        # Flattened, the top gives 300 MB of C++, which compiles far too slowly.
        if blocks:
            configuration = work / "hierarchy.vlt"
            configuration.write_text("`verilator_config\n" + "".join(f'hier_block -module "{block}"\n' for block in blocks))
            command += ["--hierarchical", str(configuration)]
        command += [str(source) for source in sources]
        run_logged(command, work / "compile.log", COMPILE_SECONDS, "verilator")
        image = [str(objects / f"V{BENCH}")]
    else:
        compiler = shutil.which("iverilog")
        if compiler is None:
            raise Failure("iverilog is not on PATH")
        output = work / f"{BENCH}.vvp"
        command = [compiler, "-g2012", "-s", BENCH, "-o", str(output)] + [str(source) for source in sources]
        run_logged(command, work / "compile.log", COMPILE_SECONDS, "iverilog")
        image = [str(Path(compiler).with_name("vvp")), "-n", str(output)]

    shift = work / "shift.txt"
    shift.unlink(missing_ok=True)
    output = run_logged(image, work / "simulation.log", SIMULATION_SECONDS, "simulation")
    if "SCAN-SHIFT DONE" not in output:
        raise Failure("the simulation ended without finishing its shift")
    if not shift.is_file():
        raise Failure(f"the simulation wrote no {shift}")
    return shift


def read_shift(path, width, cycles):
    rows = path.read_text().split()
    if len(rows) != cycles:
        raise Failure(f"{path} has {len(rows)} samples, {cycles} were shifted")
    values = numpy.zeros((cycles, width), dtype=numpy.int8)
    for cycle, row in enumerate(rows):
        if len(row) != width or set(row) - set("01xzXZ"):
            raise Failure(f"cannot parse sample {cycle} of {path}: {row!r}")
        values[cycle] = [1 if bit == "1" else -1 if bit == "0" else 0 for bit in reversed(row)]
    return values


# Chain analysis

# Find the delay and polarity at which target repeats source
# The correlation peak gives the candidate, and every bit after it must
# match. An unknown sample (Icarus) counts as a mismatch.
def find_delay(source, target):
    cycles = len(source)
    signed = 2 * source.astype(numpy.float64) - 1
    size = 1 << (2 * cycles).bit_length()
    spectrum = numpy.fft.rfft(target.astype(numpy.float64), size) * numpy.conj(numpy.fft.rfft(signed, size))
    correlation = numpy.fft.irfft(spectrum, size)[:cycles - COMPARED_BITS + 1]
    overlap = cycles - numpy.arange(len(correlation))
    score = numpy.abs(correlation) / overlap
    delay = int(numpy.argmax(score))
    inverted = correlation[delay] < 0
    expected = numpy.where(source[:cycles - delay] ^ inverted, 1, -1)
    if not numpy.array_equal(target[delay:], expected):
        mismatches = int(numpy.count_nonzero(target[delay:] != expected))
        return None, delay, mismatches
    return (delay, bool(inverted)), delay, 0


def check_paths(paths, constants, driven, observed, pattern, samples):
    failures = []
    chained = 0
    for kind, source, target in paths:
        label = f"{source[0]}[{source[1]}] -> {target[0]}[{target[1]}]"
        match, delay, mismatches = find_delay(pattern[:, driven.index(source)], samples[:, observed.index(target)])
        if match is None:
            say(f"{kind} {label}: FAIL, no delay repeats the pattern, the best delay of {delay} cycles "
                f"has {mismatches} of {len(pattern) - delay} bits wrong")
            failures.append(label)
            continue
        delay, inverted = match
        polarity = "inverted" if inverted else "true"
        if kind == "chain":
            chained += delay
            if delay == 0:
                verdict = "FAIL, length zero"
            elif inverted != (delay % 2 == 1):
                verdict = f"FAIL, {polarity} after {delay} inverting flops"
            else:
                verdict = "PASS"
            say(f"chain {label}: {delay} flops, {polarity}, {len(pattern) - delay} bits compared, {verdict}")
        else:
            verdict = "PASS" if delay == 0 and not inverted else "FAIL, expected a wire"
            say(f"feedthrough {label}: delay {delay}, {polarity}, {verdict}")
        if verdict != "PASS":
            failures.append(label)
    for bit, value in constants.items():
        column = samples[:, observed.index(bit)]
        wanted = 1 if value == "1" else -1
        wrong = int(numpy.count_nonzero(column != wanted))
        verdict = "PASS" if wrong == 0 else f"FAIL, {wrong} samples differ"
        say(f"constant {bit[0]} = {value}: {verdict}")
        if wrong:
            failures.append(bit[0])
    return failures, chained


def main():
    arguments = parse_arguments()
    start = time.monotonic()
    os.chdir(ROOT)
    level = arguments.level
    design = DESIGNS[level]
    work = Path(arguments.work or WORK / (level + ("-cut" if arguments.cut else "")))
    if arguments.tile_netlist and level != "top":
        raise Failure("--tile-netlist belongs to a top run")

    # Read the netlists
    work.mkdir(parents=True, exist_ok=True)
    netlists = [read_netlist(arguments.netlist or FINAL_NETLISTS[level], design, work)]
    if level == "top":
        netlists.append(read_netlist(arguments.tile_netlist or FINAL_NETLISTS["tile"], "svu_tile", work))
        if "svu_tile" in netlists[0].modules:
            raise Failure(f"{netlists[0].path} defines svu_tile itself, so the tile netlist would be ignored")
    if arguments.cut:
        cut_chain(netlists, arguments.cut, work)

    # Count the flops
    scan_flops, other_flops = count_flops(netlists, design)
    say(f"{scan_flops} scan flops in {design}")
    if other_flops:
        for entry in other_flops[:10]:
            say(f"  not a scan flop: {entry}")
        raise Failure(f"{len(other_flops)} sequential cells are not scan flops")
    if scan_flops == 0:
        raise Failure("the netlist holds no scan flop")

    # Write the models, the pattern and the testbench
    models, cell_names = write_cell_models(work)
    extra = write_extra_models(netlists, cell_names, work)
    ports = netlists[0].modules[design].ports
    paths, constants = plan_paths(level, ports)
    cycles = scan_flops + COMPARED_BITS
    bench, driven, observed = write_bench(design, ports, paths, constants, cycles, work)
    pattern = write_pattern(len(driven), cycles, arguments.seed, work)
    say(f"{len([path for path in paths if path[0] == 'chain'])} chains, {cycles} shift cycles, seed {arguments.seed}")

    # Simulate and check
    sources = [bench, models] + extra + [netlist.path for netlist in netlists]
    shift = simulate(arguments.simulator, sources, ["svu_tile"] if level == "top" else [], work)
    samples = read_shift(shift, len(observed), cycles)
    failures, chained = check_paths(paths, constants, driven, observed, pattern, samples)
    verdict = "PASS" if chained == scan_flops else "FAIL"
    say(f"{chained} of {scan_flops} scan flops are on the chains, {verdict}")
    if chained != scan_flops:
        failures.append("flop count")
    seconds = time.monotonic() - start
    if failures:
        say(f"FAIL, {len(failures)} checks failed ({seconds:.0f} s)")
        return 1
    say(f"PASS, {level} ({seconds:.0f} s)")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        say(f"FAIL, {failure}")
        sys.exit(1)
