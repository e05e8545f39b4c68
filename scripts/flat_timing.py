#!/usr/bin/env python3
# Flat timing and clock skew of the array

import argparse
import os
import re
import shutil
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms" / "asap7"
CORNER_TAGS = {"slow": "SS", "fast": "FF"}
THREADS = 2
SESSION_TIMEOUT = 5400
SKEW_LIMIT = 100.0

# Closure margin on the array skew
# Two builds of one commit differed by 10.6 ps of skew, so a layout counts
# as closed at 85 ps, 15 ps inside the limit (Specification, Closure margins).
SKEW_MARGIN = 85.0

# Window of the top's tree at the tile clock pins
# A hop's hold budget covers 58 ps between two tiles' clocks. The window
# uses it, and so does the 5% early and late derate on the top's branches,
# counted as a tenth of the latest pin's arrival.
TILE_CLOCK_PINS = [f"g_column[{column}].{row}/core_clk" for column in range(4) for row in ("u_north", "u_south")]
PIN_WINDOW_LIMIT = 30.0
HOP_HOLD_BUDGET = 58.0
BRANCH_DERATE = 0.1

# Kit Liberty by corner, as in flow/scripts/load.tcl
LIBERTY_GROUPS = ["AO_211120", "INVBUF_220122", "OA_211120", "SEQ_220123", "SIMPLE_211120"]
MEMORIES = ["fakeram_256x128", "fakeram_256x64"]

# Messages that a flat session may print
# A physical-only cell has no Liberty view, so the reader makes it a black
# box. Any other missing module is an error.
PHYSICAL_ONLY = re.compile(r"(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(L|R|SL)")
BLACK_BOX = re.compile(r"^Warning 198: .* module (\S+) not found\. Creating black box for \S+\.$")
RESULT = re.compile(r"^RESULT (\S+) (.*)$")
PROGRESS = re.compile(r"^== (.*)$")
SESSION_ERROR = re.compile(r"^SESSION ERROR (.*)$")


def say(message):
    print(message, flush=True)


def liberty_files(corner):
    tag = CORNER_TAGS[corner]
    files = []
    for flavor in ("LVT", "RVT", "SLVT"):
        for group in LIBERTY_GROUPS:
            kind, release = group.split("_")
            matches = sorted((KIT / "lib" / "NLDM").glob(f"asap7sc7p5t_{kind}_{flavor}_{tag}_nldm_{release}.lib*"))
            if len(matches) != 1:
                raise FileNotFoundError(f"kit Liberty {kind} {flavor} {tag}: {len(matches)} files found")
            files.append(matches[0])
    files += [KIT / "lib" / "NLDM" / f"{memory}.lib" for memory in MEMORIES]
    return files


def inputs(args, corner):
    top = Path(args.top)
    tile = Path(args.tile)
    found = {
        "top_netlist": top / "layout" / "final.v",
        "tile_netlist": tile / "layout" / "final.v",
        "top_spef": top / "parasitics" / f"{CORNER_TAGS[corner]}.spef",
        "tile_spef": tile / "parasitics" / f"{CORNER_TAGS[corner]}.spef",
        "sdc": ROOT / "constraints" / "svu_top.sdc",
    }
    return {name: path if path.is_absolute() else ROOT / path for name, path in found.items()}


def tcl_word(value):
    return "{" + str(value) + "}"


def session_script(files, libraries, corner, ideal, body, settings):
    values = {
        "flat_threads": THREADS,
        "flat_corner": CORNER_TAGS[corner],
        "flat_libraries": " ".join(tcl_word(library) for library in libraries),
        "flat_top_netlist": files["top_netlist"],
        "flat_tile_netlist": files["tile_netlist"],
        "flat_top_spef": files["top_spef"],
        "flat_tile_spef": files["tile_spef"],
        "flat_sdc": files["sdc"],
        "flat_propagated": 0 if ideal else 1,
    }
    values.update(settings)
    lines = [f"# Flat array at the {corner} corner"]
    lines += [f"set {name} {tcl_word(value)}" for name, value in values.items()]
    lines += [
        "if {[catch {source " + tcl_word(ROOT / "flow/scripts/flat_load.tcl")
        + "; source " + tcl_word(ROOT / body) + "} message]} {",
        "    puts \"SESSION ERROR [string map {\\n { }} $message]\"",
        "    exit 1",
        "}",
        "exit 0",
    ]
    return "\n".join(lines) + "\n"


def run_session(folder, script, mode):
    """Run one sta session and sort its output into results and faults."""
    folder.mkdir(parents=True, exist_ok=True)
    script_path = folder / "session.tcl"
    script_path.write_text(script)
    log_path = folder / "session.log"
    environment = {key: value for key, value in os.environ.items() if key not in ("ABSTRACT_VIEW", "SIGNOFF_MODE")}
    environment["SIGNOFF_MODE"] = mode
    command = ["sta", "-no_init", "-no_splash", "-threads", str(THREADS), "-exit", str(script_path)]
    results, faults = [], []
    started = time.time()
    try:
        process = subprocess.Popen(command, cwd=ROOT, env=environment, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True, errors="replace")
    except OSError as error:
        return results, [f"sta did not start: {error}"]

    # Stop a session that runs too long, even one that prints nothing
    watchdog = threading.Timer(SESSION_TIMEOUT, process.kill)
    watchdog.start()
    with open(log_path, "w") as log:
        for line in process.stdout:
            log.write(line)
            line = line.rstrip("\n")
            progress = PROGRESS.match(line)
            result = RESULT.match(line)
            error = SESSION_ERROR.match(line)
            black_box = BLACK_BOX.match(line)
            if progress:
                say(f"   {progress.group(1)} ({time.time() - started:.0f} s)")
            elif result:
                results.append((result.group(1), result.group(2).split()))
            elif error:
                faults.append(f"sta error: {error.group(1)}")
            elif black_box and PHYSICAL_ONLY.fullmatch(black_box.group(1)):
                continue
            elif line.strip():
                faults.append(f"unrecognized line: {line}")
    process.wait()
    timed_out = not watchdog.is_alive() and time.time() - started >= SESSION_TIMEOUT
    watchdog.cancel()
    if timed_out:
        faults.append(f"session timed out after {SESSION_TIMEOUT} s")
    elif process.returncode != 0:
        faults.append(f"sta exited with status {process.returncode}")
    return results, faults


def check_files(files):
    return [f"missing {name}: {path}" for name, path in files.items() if not path.is_file()]


def fields(words, *names):
    """Read 'key value' pairs from a result line."""
    values = dict(zip(words[::2], words[1::2]))
    return [values.get(name) for name in names]


def judge_annotation(kind, words, figures, faults):
    """Read the annotation lines of the load, true when the line was one."""
    if kind == "unannotated":
        faults.append(f"no parasitics for the net of {words[0]}")
        return True
    if kind != "annotation":
        return False
    drivers, loaded, partial = fields(words, "drivers", "loaded", "partial")
    figures.append(f"parasitics      {drivers} drivers without a SPEF net, {loaded} of them with a load, {partial} partial")
    if int(loaded) or int(partial):
        faults.append(f"{loaded} loaded drivers have no parasitics and {partial} have part of them")
    return True


def judge_timing(results, ideal):
    figures, faults = [], []
    classes = {}
    totals = {}
    for kind, words in results:
        if judge_annotation(kind, words, figures, faults):
            continue
        if kind == "clock":
            name, state = words[0], words[2]
            if not ideal and state != "1":
                faults.append(f"{name} is not propagated")
        elif kind == "all":
            check = words[0]
            wns, tns, failing = fields(words[1:], "wns", "tns", "failing")
            totals[check] = (float(wns), float(tns), int(failing))
        elif kind == "failing":
            check = words[0]
            slack, start, end = fields(words[1:], "slack", "from", "to")
            figures.append(f"failing {check:5}  {float(slack):8.1f} ps  from {start} to {end}")
        elif kind == "class":
            name, check = words[0], words[1]
            count, worst = fields(words[2:], "paths", "worst")
            classes[(name, check)] = (int(count), None if worst == "none" else float(worst), " ".join(words[6:]))
        else:
            faults.append(f"unknown result {kind}")
    for check in ("setup", "hold"):
        if check not in totals:
            faults.append(f"no overall {check} result")
            continue
        wns, tns, failing = totals[check]
        figures.append(f"all paths       {check:5}  WNS {wns:10.1f} ps  TNS {tns:14.1f} ps  failing endpoints {failing}")
        if wns < 0:
            faults.append(f"{check} violated: WNS {wns:.1f} ps on {failing} endpoints")
    for name in ("tile_to_tile", "feedthrough", "core_to_lite", "lite_to_core"):
        for check in ("setup", "hold"):
            if (name, check) not in classes:
                faults.append(f"no result for {name} {check}")
                continue
            count, worst, where = classes[(name, check)]
            if not count:
                figures.append(f"{name:15} {check:5}  no path")
                faults.append(f"{name} {check}: no path found")
                continue
            figures.append(f"{name:15} {check:5}  worst {worst:10.1f} ps over {count} paths, {where}")
            if worst < 0:
                faults.append(f"{name} {check} violated: {worst:.1f} ps")
    return figures, faults


def judge_skew(results, limit, margin):
    figures, faults = [], []
    groups, trees, memories, pins = {}, {}, [], {}
    propagated = None
    for kind, words in results:
        if judge_annotation(kind, words, figures, faults):
            continue
        if kind == "clock":
            propagated = words[2] == "1"
        elif kind == "tree":
            trees[words[0]] = int(words[2])
        elif kind == "group":
            count, low, high, mean, skew = fields(words[1:], "registers", "min", "max", "mean", "skew")
            groups[words[0]] = (int(count), float(low), float(high), float(mean), float(skew))
        elif kind == "memory":
            memories.append((words[0], float(words[2])))
        elif kind == "tile_pin":
            pins[words[0]] = (float(words[2]), words[4]) if words[1] == "latency" else " ".join(words[2:])
        else:
            faults.append(f"unknown result {kind}")
    if propagated is not True:
        faults.append("core_clk is not propagated")
    unbuilt = [group for group, count in trees.items() if count == 0]
    if not trees:
        faults.append("no clock tree count")
    if unbuilt:
        faults.append("clocks are ideal: no buffer or inverter in the core_clk network of " + ", ".join(unbuilt)
                      + ", so its figures are not a skew measurement")
    for group, (count, low, high, mean, skew) in groups.items():
        tree = f"  ({trees[group]} tree cells)" if group in trees else ""
        figures.append(f"{group:22} {count:6d} registers  min {low:9.1f}  max {high:9.1f}  mean {mean:9.1f}  "
                       f"skew {skew:9.1f} ps{tree}")
    for pin, latency in memories:
        figures.append(f"SRAM {pin:60} latency {latency:9.1f} ps")
    if "array" not in groups:
        faults.append("no array-wide figure")
    else:
        count, low, high, mean, skew = groups["array"]
        if low <= 0:
            faults.append(f"the earliest register latency is {low:.1f} ps, so the clocks are not propagated through a tree")
        if skew > limit:
            faults.append(f"array-wide register skew {skew:.1f} ps exceeds {limit:.1f} ps")
        elif skew > margin:
            faults.append(f"array-wide register skew {skew:.1f} ps exceeds the closure margin of {margin:.1f} ps")
    if len(memories) != 8:
        faults.append(f"{len(memories)} SRAM clock pins found, the top has 8")
    judge_pin_window(pins, figures, faults)
    return figures, faults


def judge_pin_window(pins, figures, faults):
    arrivals = {}
    for pin in TILE_CLOCK_PINS:
        found = pins.get(pin)
        if isinstance(found, tuple):
            arrivals[pin] = found[0]
            figures.append(f"tile pin {pin:37} latency {found[0]:9.1f} ps  at {found[1]}")
        else:
            faults.append(f"tile clock pin {pin}: {found or 'no result'}")
    for pin in sorted(set(pins) - set(TILE_CLOCK_PINS)):
        faults.append(f"unexpected tile clock pin {pin}")
    if len(arrivals) != len(TILE_CLOCK_PINS):
        faults.append(f"{len(arrivals)} of {len(TILE_CLOCK_PINS)} tile clock pins have a latency, so no window is judged")
        return
    low, high = min(arrivals.values()), max(arrivals.values())
    window = high - low
    hold_share = window + BRANCH_DERATE * high
    figures.append(f"tile clock pins {len(arrivals):6d} pins       min {low:9.1f}  max {high:9.1f}  window {window:7.1f} ps  "
                   f"window + {BRANCH_DERATE:.1f} x max {hold_share:7.1f} ps")
    if window > PIN_WINDOW_LIMIT:
        faults.append(f"tile clock pin window {window:.1f} ps exceeds {PIN_WINDOW_LIMIT:.1f} ps")
    if hold_share > HOP_HOLD_BUDGET:
        faults.append(f"tile clock pin window and branch derate {hold_share:.1f} ps exceed the hop hold budget "
                      f"of {HOP_HOLD_BUDGET:.1f} ps")


def write_report(path, title, files, figures, faults):
    verdict = "PASS" if not faults else "FAIL"
    with open(path, "w") as report:
        report.write(f"{title}\n\n")
        for name, file in files.items():
            report.write(f"{name:13} {file}\n")
        report.write("\n")
        for line in figures:
            report.write(line + "\n")
        report.write("\n")
        for fault in faults:
            report.write(f"FAIL {fault}\n")
        report.write(f"{verdict}\n")
    return verdict


def run_all(args, job):
    out = Path(args.out) if Path(args.out).is_absolute() else ROOT / args.out
    verdicts = []
    for corner in args.corners:
        modes = args.modes if job == "timing" else ["func"]
        for mode in modes:
            name = f"{corner}_{mode}" if job == "timing" else corner
            folder = out / name
            if folder.exists():
                shutil.rmtree(folder)
            folder.mkdir(parents=True)
            files = inputs(args, corner)
            title = f"{'Flat timing' if job == 'timing' else 'Clock skew across the array'}, {corner} corner, mode {mode}"
            if args.ideal_clocks:
                title += ", ideal clocks (not a sign-off figure)"
            say(f"== {title}")
            faults = check_files(files)
            figures = []
            if not faults:
                try:
                    libraries = liberty_files(corner)
                except FileNotFoundError as error:
                    faults.append(str(error))
            if not faults:
                if job == "timing":
                    body = "flow/scripts/flat_timing.tcl"
                    settings = {"paths_file": folder / "paths.txt"}
                else:
                    body = "flow/scripts/array_skew.tcl"
                    settings = {}
                script = session_script(files, libraries, corner, args.ideal_clocks, body, settings)
                results, faults = run_session(folder, script, mode)
                try:
                    if job == "timing":
                        figures, judged = judge_timing(results, args.ideal_clocks)
                    else:
                        figures, judged = judge_skew(results, args.limit, args.margin)
                except (ValueError, IndexError, TypeError) as error:
                    figures, judged = [], [f"a result line could not be read: {error}"]
                faults += judged
                if not any(kind == "annotation" for kind, _ in results):
                    faults.append("no count of the nets without parasitics")
            if job == "timing" and args.ideal_clocks:
                faults.append("clocks were ideal by request, which is never a pass")
            verdict = write_report(folder / "report.txt", title, files, figures, faults)
            for line in figures:
                say(f"   {line}")
            for fault in faults:
                say(f"   FAIL {fault}")
            say(f"   {verdict} ({folder / 'report.txt'})")
            verdicts.append((name, verdict))
    say("== summary")
    for name, verdict in verdicts:
        say(f"   {name:20} {verdict}")
    return 0 if all(verdict == "PASS" for _, verdict in verdicts) else 1


def stand_ins(args):
    """Write netlists and SPEF from the placed databases of both levels."""
    out = Path(args.out) if Path(args.out).is_absolute() else ROOT / args.out
    memory_views = [KIT / "lib" / "NLDM" / f"{memory}.lib" for memory in MEMORIES]
    tile_view = out / "svu_tile" / "svu_tile_slow.lib" if args.trial_tree else ROOT / "build/flow-tile/svu_tile_slow.lib"
    levels = [
        ("svu_tile", ROOT / "build/flow-tile/6_place.odb", "constraints/svu_tile.sdc", []),
        ("svu_top", ROOT / "build/flow-top/6_place.odb", "constraints/svu_top.sdc", memory_views + [tile_view]),
    ]
    for level, database, constraints, views in levels:
        folder = out / level
        say(f"== {level} from {database}" + (", with a trial clock tree" if args.trial_tree else ""))
        for needed in [database] + views:
            if not needed.is_file():
                say(f"   FAIL missing {needed}")
                return 1
        if folder.exists():
            shutil.rmtree(folder)
        (folder / "layout").mkdir(parents=True)
        (folder / "parasitics").mkdir(parents=True)
        estimate = folder / "parasitics" / "estimate.spef"
        lines = [f"# {level} stand-in", f"set read_constraints {1 if args.trial_tree else 0}",
                 f"source {ROOT / 'flow/scripts/load.tcl'}"]
        if args.trial_tree:
            lines += [
                "",
                "# Build a trial clock tree with the tool's defaults",
                "clock_tree_synthesis -sink_clustering_enable",
                "set_propagated_clock [all_clocks]",
                "estimate_parasitics -placement",
                "repair_clock_nets",
                "detailed_placement",
                "check_placement",
                "estimate_parasitics -placement",
                "report_clock_skew",
            ]
            if level == "svu_tile":
                # The top's tree is balanced against this view's insertion delay
                lines += [
                    "",
                    "# Write the timing view of the tile with its tree",
                    f"write_timing_model -scene slow -library_name svu_tile_slow -cell_name svu_tile {tile_view}",
                ]
        lines += [
            "",
            "# Write the netlist and the estimated parasitics",
            f"write_verilog {folder / 'layout' / 'final.v'}",
            f"estimate_parasitics -placement -spef_file {estimate}",
        ]
        script = folder / "write.tcl"
        script.write_text("\n".join(lines) + "\n")
        environment = {key: value for key, value in os.environ.items() if key not in ("ABSTRACT_VIEW", "SIGNOFF_MODE")}
        environment.update(STAGE_INPUT=str(database), SDC_FILE=str(ROOT / constraints), CORNERS="slow",
                           NUM_CORES=str(THREADS), MACRO_LIBS_SLOW=" ".join(str(view) for view in views))
        if level == "svu_tile":
            environment["ABSTRACT_VIEW"] = "1"
        started = time.time()
        with open(folder / "write.log", "w") as log:
            done = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)], cwd=ROOT,
                                  env=environment, stdout=log, stderr=subprocess.STDOUT)
        if done.returncode != 0 or not estimate.is_file():
            say(f"   FAIL openroad exited with status {done.returncode}, see {folder / 'write.log'}")
            return 1

        # The kit has one set of layer RC for every corner
        for corner in CORNER_TAGS:
            shutil.copyfile(estimate, folder / "parasitics" / f"{CORNER_TAGS[corner]}.spef")
        estimate.unlink()
        say(f"   wrote layout/final.v and parasitics/SS.spef and FF.spef in {folder} ({time.time() - started:.0f} s)")
    return 0


def main():
    parser = argparse.ArgumentParser(
        description="Flat timing and core_clk skew of the array in OpenSTA, one corner a session. "
                    "The inputs default to the sign-off folders. Exit status 1 means a failure, "
                    "including a missing file, a session error or an unrecognized line of output.")
    commands = parser.add_subparsers(dest="command", required=True)

    for name, default_out in (("timing", "build/flat-work/timing"), ("skew", "build/flat-work/skew")):
        command = commands.add_parser(name)
        command.add_argument("--top", default="build/signoff/svu_top", help="folder holding layout/final.v and parasitics/CORNER.spef of the top")
        command.add_argument("--tile", default="build/signoff/svu_tile", help="the same for the tile")
        command.add_argument("--corners", nargs="+", default=["slow", "fast"], choices=list(CORNER_TAGS))
        command.add_argument("--out", default=default_out, help="folder of the runs; each run empties its own subfolder")
        command.add_argument("--ideal-clocks", action="store_true",
                             help="leave the clocks ideal, to see the data paths before clock trees exist; never passes")
        if name == "timing":
            command.add_argument("--modes", nargs="+", default=["func", "scan_shift"], choices=["func", "scan_shift"])
        else:
            command.add_argument("--limit", type=float, default=SKEW_LIMIT, help="array-wide register skew limit in ps")
            command.add_argument("--margin", type=float, default=SKEW_MARGIN,
                                 help="array-wide register skew closure margin in ps")

    command = commands.add_parser("stand-ins")
    command.add_argument("--out", default="build/flat-work/stand-in")
    command.add_argument("--trial-tree", action="store_true",
                         help="build a trial clock tree with the tool's defaults before writing, as a test input for skew")

    args = parser.parse_args()
    if args.command == "stand-ins":
        return stand_ins(args)
    if args.command == "skew" and args.ideal_clocks:
        parser.error("a skew figure needs propagated clocks")
    return run_all(args, args.command)


if __name__ == "__main__":
    sys.exit(main())
