#!/usr/bin/env python3
"""Writes a copy of a nominal SPEF for each corner with its capacitance scaled in the C_UNIT line."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef")
    parser.add_argument("--scale", nargs="+", required=True, help="corner and factor pairs")
    parser.add_argument("--out", required=True, help="output name with {corner} in it")
    args = parser.parse_args()
    if len(args.scale) % 2:
        sys.exit("spef_corners: --scale takes corner and factor pairs")
    with open(args.spef) as handle:
        head = [handle.readline() for _ in range(40)]
        rest = handle.read()
    lines = [number for number, line in enumerate(head) if line.startswith("*C_UNIT")]
    if len(lines) != 1:
        sys.exit(f"spef_corners: {args.spef} has {len(lines)} C_UNIT lines in its header")
    unit = re.fullmatch(r"\*C_UNIT\s+([0-9.eE+-]+)\s+(\w+)\s*", head[lines[0]])
    if not unit:
        sys.exit(f"spef_corners: cannot read '{head[lines[0]].strip()}'")
    for corner, factor in zip(args.scale[0::2], args.scale[1::2]):
        scaled = list(head)
        scaled[lines[0]] = f"*C_UNIT {float(unit.group(1)) * float(factor):g} {unit.group(2)}\n"
        path = args.out.format(corner=corner)
        with open(path, "w") as handle:
            handle.writelines(scaled)
            handle.write(rest)
        print(f"spef_corners: {path}, capacitance x {factor}")


if __name__ == "__main__":
    main()
