#!/usr/bin/env python3
"""Setup endpoints of one stage grouped by class: count, worst slack and deepest path of each."""
import argparse
import fnmatch
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("slacks", help="lines of endpoint, slack, startpoint and cells")
    parser.add_argument("--classes", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    classes = []
    for line in open(options.classes):
        words = line.split()
        if words and not words[0].startswith("#"):
            classes.append((words[0], words[1:]))
    if not classes or classes[-1][1] != ["*"]:
        sys.exit("endpoint classes: the last class must take every other endpoint (*)")

    title = ""
    rows = {name: [] for name, _ in classes}
    for line in open(options.slacks):
        if line.startswith("#"):
            title = line[1:].strip()
            continue
        words = line.split()
        if len(words) != 4:
            sys.exit(f"endpoint classes: line not read: {line.strip()}")
        endpoint, slack, start, cells = words[0], float(words[1]), words[2], int(words[3])
        name = next(name for name, patterns in classes if any(fnmatch.fnmatchcase(endpoint, p) for p in patterns))
        rows[name].append((slack, endpoint, start, cells))
    if not title:
        sys.exit(f"endpoint classes: {options.slacks} has no title line")

    lines = [title, f"{'class':22} {'endpoints':>9} {'worst ns':>9} {'cells':>6}  worst endpoint"]
    total = 0
    for name, _ in classes:
        if not rows[name]:
            continue
        rows[name].sort()
        slack, endpoint, start, cells = rows[name][0]
        deepest = max(row[3] for row in rows[name])
        total += len(rows[name])
        lines.append(f"{name:22} {len(rows[name]):9d} {slack:9.3f} {deepest:6d}  {endpoint} (from {start})")
    lines.append(f"{'total':22} {total:9d}")
    text = "\n".join(lines) + "\n"
    open(options.out, "w").write(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
