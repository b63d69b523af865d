#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys

import defread
from lefinfo import read_macros

# DEF orientations that are flips of R0
FLIPS = {"N": "R0", "FS": "MX", "FN": "MY", "S": "R180"}


class Report:
    def __init__(self, pending):
        self.pending = pending
        self.failures = 0

    def check(self, name, passed, detail, key=None):
        listed = not passed and key is not None and covered(key, self.pending)
        verdict = "PASS" if passed else "PENDING" if listed else "FAIL"
        print(f"{verdict:8} {name}: {detail}")
        if verdict == "FAIL":
            self.failures += 1

    def missing(self, path):
        self.check(f"report {path}", False, "missing")


def covered(key, rows):
    return any(fnmatch.fnmatchcase(key, row) or key.startswith(row + ":") for row in rows)


def read_pending(path):
    rows = []
    if os.path.isfile(path):
        for line in open(path):
            words = line.split()
            if words and not words[0].startswith("#"):
                rows.append(words[0])
    return rows


def read_messages(path):
    patterns = {}
    for line in open(path):
        if line.strip() and not line.startswith("#"):
            kind, pattern = line.rstrip("\n").split(" ", 1)
            patterns[kind] = re.compile(pattern)
    return patterns


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--stage", required=True, help="folder of the last layout stage")
    parser.add_argument("--logs", nargs="+", required=True, help="logs of the stages that read the constraints")
    parser.add_argument("--drc", nargs="+", required=True, help="the router's violation reports")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--orientations", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--messages", required=True)
    parser.add_argument("--pending", required=True)
    options = parser.parse_args()

    report = Report(read_pending(options.pending))
    messages = read_messages(options.messages)
    for kind in ("unmatched_constraint", "unconstrained_endpoint"):
        if kind not in messages:
            sys.exit(f"ci check: no pattern for {kind} in {options.messages}")
    stage = options.stage

    # ROUTER VIOLATIONS
    for path in options.drc:
        if not os.path.isfile(path):
            report.missing(path)
            continue
        count = sum(1 for line in open(path) if line.lstrip().lower().startswith("violation type"))
        report.check(f"router violations in {path}", count == 0, f"{count}", f"{options.design}:routing")

    # SLACK
    path = os.path.join(stage, "timing_summary.txt")
    if not os.path.isfile(path):
        report.missing(path)
    else:
        rows = 0
        for line in open(path):
            found = re.match(r"(\S+)\s+(\S+)\s+(setup|hold)\s+WNS\s+(-?[\d.]+) ns\s+TNS\s+(-?[\d.]+) ns", line)
            if not found:
                if line.strip():
                    report.check(f"line of {path}", False, f"not read: {line.strip()}")
                continue
            mode, corner, check, worst, total = found.groups()
            rows += 1
            report.check(f"{check} {mode} {corner}", float(worst) >= 0.0, f"WNS {worst} ns, TNS {total} ns",
                         f"{options.design}:slack:{check}/{mode}/{corner}")
        report.check(f"rows of {path}", rows > 0, f"{rows}")

    # CONSTRAINTS
    for mode in options.modes:
        path = os.path.join(stage, f"check_setup_{mode}.rpt")
        if not os.path.isfile(path):
            report.missing(path)
            continue
        lines = [line.strip() for line in open(path) if messages["unconstrained_endpoint"].search(line)]
        report.check(f"unconstrained endpoints, {mode}", not lines, lines[0] if lines else "none")
    for path in options.logs:
        if not os.path.isfile(path):
            report.missing(path)
            continue
        lines = [line.strip() for line in open(path, errors="replace") if messages["unmatched_constraint"].search(line)]
        report.check(f"constraints that match nothing, {path}", not lines,
                     "; ".join(lines[:3]) + (f" and {len(lines) - 3} more" if len(lines) > 3 else "") or "none")

    # SUPPLIES AND ROUTES
    path = os.path.join(stage, "connectivity.txt")
    if not os.path.isfile(path):
        report.missing(path)
    else:
        counts = {}
        for line in open(path):
            found = re.match(r"(.+?)\s+(\d+)$", line.strip())
            if found:
                counts[found.group(1)] = int(found.group(2))
        for name in ("unconnected supply pins", "unrouted nets"):
            if name not in counts:
                report.check(name, False, f"not in {path}")
            else:
                report.check(name, counts[name] == 0, f"{counts[name]}")

    # MACROS
    def_file = os.path.join(stage, f"{options.design}.def")
    if not os.path.isfile(def_file):
        report.missing(def_file)
        return 1
    cells = read_macros(options.lef)
    units, die, _ = defread.header(def_file)
    components = defread.components(def_file)
    boxes = {}
    for name, part in components.items():
        master = cells.get(part["master"])
        if master is None or master["class"] != "BLOCK":
            continue
        width, height = master["size"]
        x, y = part["x"] / units, part["y"] / units
        boxes[name] = (x, y, x + width, y + height)
        orient = FLIPS.get(part["orient"], part["orient"])
        inside = die[0] / units <= x and die[1] / units <= y and x + width <= die[2] / units \
            and y + height <= die[3] / units
        on_grid = part["x"] % 5 == 0 and part["y"] % 5 == 0
        report.check(f"macro {name}", part["status"] == "FIXED" and orient in options.orientations and inside
                     and on_grid, f"{part['status']} {orient} at ({x:.3f}, {y:.3f})")
    names = sorted(boxes)
    overlaps = [(a, b) for index, a in enumerate(names) for b in names[index + 1:]
                if min(boxes[a][2], boxes[b][2]) > max(boxes[a][0], boxes[b][0])
                and min(boxes[a][3], boxes[b][3]) > max(boxes[a][1], boxes[b][1])]
    report.check("macro overlaps", not overlaps, ", ".join(f"{a} {b}" for a, b in overlaps) or "none")
    report.check("macros found", len(boxes) > 0, f"{len(boxes)}")

    print(f"ci check: {report.failures} failures")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
