#!/usr/bin/env python3
"""Violations by rule in the result databases of the kit's DRC run."""
import argparse
import collections
import glob
import os
import sys
import xml.etree.ElementTree as ElementTree


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="the DRC run's folder, with one .lyrdb a rule group")
    args = parser.parse_args()

    databases = sorted(glob.glob(os.path.join(args.folder, "*.lyrdb")))
    if not databases:
        sys.exit(f"drc summary: no result database in {args.folder}")
    counts = collections.Counter()
    for path in databases:
        try:
            root = ElementTree.parse(path).getroot()
        except ElementTree.ParseError as error:
            sys.exit(f"drc summary: {path} cannot be read: {error}")
        for item in root.iter("item"):
            category = item.findtext("category", default="?").strip("'")
            counts[category] += 1
    for rule, count in sorted(counts.items()):
        print(f"{rule:32} {count}")
    print(f"{len(databases)} result databases, {len(counts)} rules violated, {sum(counts.values())} violations")


if __name__ == "__main__":
    main()
