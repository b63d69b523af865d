#!/usr/bin/env python3
"""Copy the RTL and bench that design.json lists, apply the change's patches to the copy, and write its design.json."""
import argparse
import json
import os
import shutil
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--patches", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    sources = design["files"] + design["bench"]["files"]

    # Fresh copy
    if os.path.isdir(args.out):
        shutil.rmtree(args.out)
    for path in sources:
        target = os.path.join(args.out, path)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copyfile(path, target)

    # Patches in the order given, each of which must apply cleanly
    for patch in args.patches:
        result = subprocess.run(["patch", "-p1", "--batch", "--forward", "--no-backup-if-mismatch", "-d", args.out,
                                 "-i", os.path.abspath(patch)], capture_output=True, text=True)
        sys.stdout.write(result.stdout)
        if result.returncode != 0 or "offset" in result.stdout or "fuzz" in result.stdout:
            sys.stderr.write(result.stderr)
            sys.exit(f"eco_source: {patch} does not apply cleanly")

    # Paths from the project's root
    design["files"] = [os.path.join(args.out, path) for path in design["files"]]
    design["bench"]["files"] = [os.path.join(args.out, path) for path in design["bench"]["files"]]
    with open(os.path.join(args.out, "design.json"), "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
