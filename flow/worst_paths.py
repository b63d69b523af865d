#!/usr/bin/env python3
import argparse
import fnmatch
import glob
import os
import sys


def unit(pin):
    """The top-level instance that a pin lies in, or the port."""
    name = pin.split("/")[0] if "/" in pin else pin
    if "." not in name and "/" not in pin:
        return "port"
    return name.split(".")[0].split("[")[0]


def endpoints(path, kind, checks):
    rows = []
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != kind or fields[2] not in checks:
                continue
            if len(fields) < 7:
                sys.exit(f"worst_paths: unreadable slack line in {path}: {line.strip()}")
            rows.append((float(fields[4]), fields[6], fields[5], fields[2]))
    if not rows:
        sys.exit(f"worst_paths: no {kind} slack in {path}")
    return sorted(rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="a sign-off run's folder")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--count", type=int, default=5)
    parser.add_argument("--two-cycle", nargs="*", default=[],
                        help="NAME=DOUT_PATTERNS:NEXT_PATTERNS, patterns on endpoint pins, comma-separated")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    # WORST ENDPOINTS
    # Setup at the slow corner and hold at the fast one, from the sign-off's own table of every endpoint
    lines = [f"{'mode':<6} {'check':<6} {'corner':<6} {'slack':>7}  {'start':<44} {'unit':<14} {'end':<44} unit"]
    for mode in options.modes:
        for kind, corner, checks in (("max", "slow", ("setup", "output setup")), ("min", "fast", ("hold", "output hold"))):
            found = glob.glob(os.path.join(options.signoff, "timing", mode, f"{corner}_*", "sta.tsv"))
            if len(found) != 1:
                sys.exit(f"worst_paths: no single {corner} timing table of mode {mode} in {options.signoff}")
            check = "setup" if kind == "max" else "hold"
            for slack, start, end, _ in endpoints(found[0], kind, checks)[:options.count]:
                lines.append(f"{mode:<6} {check:<6} {corner:<6} {slack:>7.3f}  {start:<44} {unit(start):<14} "
                             f"{end:<44} {unit(end)}")

    # MEMORY READS
    # A memory read, its DOUT register and the stage after it are one two-cycle budget: the worst setup of the
    # DOUT registers and of the endpoints that they feed, at the slow corner of the first mode
    if options.two_cycle:
        found = glob.glob(os.path.join(options.signoff, "timing", options.modes[0], "slow_*", "sta.tsv"))
        if len(found) != 1:
            sys.exit(f"worst_paths: no single slow timing table of mode {options.modes[0]} in {options.signoff}")
        rows = endpoints(found[0], "max", ("setup",))
        lines += ["", f"Memory reads as two cycles, {options.modes[0]} mode, slow corner:",
                  f"{'memory':<8} {'DOUT':>7} {'next':>7} {'sum':>7}  {'DOUT endpoint':<44} next endpoint"]
        for item in options.two_cycle:
            name, dout, after = item.split("=", 1)[0], *item.split("=", 1)[1].split(":", 1)
            first = [row for row in rows if any(fnmatch.fnmatchcase(row[2], p) for p in dout.split(","))]
            second = [row for row in rows if any(fnmatch.fnmatchcase(row[2], p) for p in after.split(","))]
            if not first or not second:
                sys.exit(f"worst_paths: no endpoint of {item} in {found[0]}")
            lines.append(f"{name:<8} {first[0][0]:7.3f} {second[0][0]:7.3f} {first[0][0] + second[0][0]:7.3f}  "
                         f"{first[0][2]:<44} {second[0][2]}")

    with open(options.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
