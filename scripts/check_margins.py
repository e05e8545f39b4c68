#!/usr/bin/env python3
# Closure margins from the sign-off reports

import argparse
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Margins at sign-off's count (Specification, Closure margins)
MARGINS_NS = {"setup": 0.010, "hold": 0.005}
JUDGED_CORNERS = ("SS", "FF")
MODES = ("func", "scan_shift")
ITEM = re.compile(r"^(?:output_)?(setup|hold)/([a-z_]+)/([A-Z]+)$")
SLACK = re.compile(r"^\s*([-+]?\d+(?:\.\d+)?(?:e[-+]?\d+)?) ns\b")


def read_slacks(report):
    data = json.loads(report.read_text())
    check = data.get("checks", {}).get("slack")
    if check is None:
        raise ValueError("the report has no slack check")
    slacks, unread = {}, []
    for item in check.get("items", []):
        found = ITEM.match(item.get("name", ""))
        if not found:
            continue
        value = SLACK.match(item.get("text", ""))
        if not value:
            unread.append(f"{item.get('name')}: {item.get('text')!r}")
            continue
        key = found.groups()
        slacks[key] = min(float(value.group(1)), slacks.get(key, float("inf")))
    return slacks, unread


def judge(level, report):
    print(f"== {level}: {report.relative_to(ROOT) if report.is_relative_to(ROOT) else report}")
    faults = []
    if not report.is_file():
        return [f"{level}: {report} is missing"]
    try:
        slacks, unread = read_slacks(report)
    except (ValueError, json.JSONDecodeError) as error:
        return [f"{level}: {error}"]
    faults += [f"{level}: unread slack item {text}" for text in unread]
    for (check, mode, corner), slack in sorted(slacks.items()):
        margin = MARGINS_NS[check]
        judged = corner in JUDGED_CORNERS
        verdict = "ok" if not judged or slack >= margin else "SHORT"
        note = f"at least {1000 * margin:+.1f} ps" if judged else "not judged"
        print(f"   {check:5} {mode:10} {corner}  {1000 * slack:+9.1f} ps  {note:18} {verdict}")
        if verdict == "SHORT":
            faults.append(f"{level}: {check}/{mode}/{corner} {1000 * slack:+.1f} ps is short of {1000 * margin:+.1f} ps")
    for check in MARGINS_NS:
        for mode in MODES:
            for corner in JUDGED_CORNERS:
                if (check, mode, corner) not in slacks:
                    faults.append(f"{level}: no {check}/{mode}/{corner} slack in the report")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Hold each level's sign-off slack to the closure margins. "
                                     "Exit status 1 means a margin is short or a figure is missing.")
    parser.add_argument("--report", nargs=2, action="append", metavar=("LEVEL", "REPORT"),
                        help="a level and its report.json (default: build/signoff/LEVEL/report.json of both levels)")
    args = parser.parse_args()
    reports = args.report or [(level, f"build/signoff/{level}/report.json") for level in ("svu_tile", "svu_top")]
    faults = []
    for level, report in reports:
        path = Path(report) if Path(report).is_absolute() else ROOT / report
        faults += judge(level, path)
    for fault in faults:
        print(f"FAIL {fault}")
    print("PASS" if not faults else "FAIL")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
