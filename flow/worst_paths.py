#!/usr/bin/env python3
import argparse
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

    with open(options.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
