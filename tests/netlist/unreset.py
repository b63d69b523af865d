#!/usr/bin/env python3
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+\\?(\S+)\s*\(", re.S)
RESET_PIN = re.compile(r"\.RESET_B\s*\([^()]*\)")


def main():
    parser = argparse.ArgumentParser(description="A copy of a netlist with the reset pins of some registers tied inactive")
    parser.add_argument("netlist")
    parser.add_argument("--register", required=True, help="start of the registers' instance names")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # One statement a cell, split at the semicolons
    with open(args.netlist) as source:
        statements = source.read().split(";")

    changed = 0
    for index, statement in enumerate(statements):
        match = INSTANCE.match(statement)
        if not match or not match.group(2).startswith(args.register):
            continue
        statement, count = RESET_PIN.subn(".RESET_B(1'b1)", statement)
        if count:
            statements[index] = statement
            changed += 1

    if changed == 0:
        sys.exit(f"unreset: no register of {args.netlist} starts with {args.register}")
    with open(args.out, "w") as target:
        target.write(";".join(statements))
    print(f"unreset: {changed} registers of {args.register} without reset in {args.out}")


if __name__ == "__main__":
    main()
