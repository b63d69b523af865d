#!/usr/bin/env python3
import argparse
import json
import re
import sys

# Cells of the reference that hold state, as gatesyn ref writes them
STATE_CELL = re.compile(r"\\?\$(?:a?dff\w*|sdff\w*|dffe\w*|adffe\w*|aldff\w*|dlatch\w*)\s*#\s*\((?:[^()]|\([^()]*\))*\)\s*"
                        r"(\S+)\s*\((.*?)\);", re.S)


def fail(message):
    sys.exit(f"release_differences: {message}")


def register_names(reference):
    """Cell name of each register of the reference to the name of the signal that it drives."""
    names = {}
    with open(reference) as handle:
        text = handle.read()
    for match in STATE_CELL.finditer(text):
        output = re.search(r"\.Q\s*\(\s*\\?([^\s()]+)\s*\)", match.group(2))
        if output:
            names[match.group(1).lstrip("\\")] = output.group(1)
    return names


def readable(name, names):
    """A point or register as the RTL names it: the reference's cell names resolved, the netlist's suffixes cut."""
    name, _, pin = name.partition(":")
    name = re.sub(r"\$_\w+$", "", name.lstrip("\\"))
    cell = re.fullmatch(r"(_\d+_)(\[\d+\])?", name)
    if cell and cell.group(1) in names:
        name = names[cell.group(1)] + (cell.group(2) or "")
    return name, pin


def matches(name, pattern):
    """A pattern's * stands for any text; brackets are the name's own."""
    return re.fullmatch(".*".join(map(re.escape, pattern.split("*"))), name) is not None


def read_list(path):
    entries = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            pattern, _, reason = line.partition(" ")
            if not reason.strip():
                fail(f"{path}:{number}: {pattern} has no reason")
            entries.append((pattern, reason.strip()))
    return entries


def main():
    parser = argparse.ArgumentParser(description="Differences of the release check against the listed ones")
    parser.add_argument("--report", required=True, help="the checker's JSON report")
    parser.add_argument("--reference", required=True, help="the reference that the checker read")
    parser.add_argument("--list", required=True, help="registers that may differ, one pattern and reason a line")
    parser.add_argument("--status", type=int, required=True, help="the checker's exit status")
    options = parser.parse_args()

    entries = read_list(options.list)
    try:
        with open(options.report) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"no report ({error}), checker exit {options.status}")
    verdict = report.get("verdict", "?")
    print(f"release_differences: {verdict} (exit {options.status}): {report.get('why', '')}")
    for assumption in report.get("assumes") or []:
        print(f"  assuming {assumption}")
    if options.status not in (0, 1, 2):
        fail(f"the check did not run to a verdict (exit {options.status})")

    # FOUND
    names = register_names(options.reference)
    diagnosis = report.get("diagnosis") or {}
    found = []
    for item in (report.get("comparison") or {}).get("differences") or []:
        name, pin = readable(item.get("golden") or item.get("candidate"), names)
        found.append((name, f"differs at a port or memory pin in frame {item.get('frames')}"))
    for item in diagnosis.get("failing") or []:
        name, pin = readable(item.get("golden") or item.get("candidate"), names)
        found.append((name, f"{pin or 'value'} differs"))
    # Clock gates stand for enables, and a register that nothing reads is removed by every synthesis, so
    # neither is a difference of the release
    structural = []
    for item in diagnosis.get("unmatched") or []:
        name, _ = readable(item["register"], names)
        cause = item.get("cause", "")
        if cause.startswith("gate") or cause == "dead":
            structural.append(name)
        else:
            found.append((name, f"no partner in the {item['design']} ({cause})"))
    if structural:
        print(f"release_differences: {len(structural)} clock gates and unread registers without partner, not "
              f"counted as differences")
    if options.status == 2 and not found:
        fail("no verdict and nothing named that differs: the proof is undecided")
    if options.status != 0 and not found:
        fail("the check failed and named nothing that differs")

    # AGAINST THE LIST
    # Bits of one word with the same finding and entry are printed as one line
    used = set()
    unlisted = []
    lines = {}
    for name, finding in found:
        match = next((pattern for pattern, _ in entries if matches(name, pattern)), None)
        if match:
            used.add(match)
        else:
            unlisted.append(name)
        word = re.sub(r"\[\d+\]$", "[*]", name)
        lines.setdefault((word, finding, match or "NOT LISTED"), []).append(name)
    print(f"{'register or point':56} {'bits':>5}  {'finding':48} listed as")
    for (word, finding, match), bits in lines.items():
        print(f"{(word if len(bits) > 1 else bits[0]):56} {len(bits):5}  {finding:48} {match}")
    stale = [pattern for pattern, _ in entries if pattern not in used]
    for pattern in stale:
        print(f"STALE {pattern}: listed, but nothing of it differs")
    for pattern, reason in entries:
        if pattern in used:
            print(f"listed {pattern}: {reason}")
    if options.status != 0:
        print(f"release_differences: points that rest on these registers were not all compared in full")
    passed = not unlisted and not stale
    print(f"release_differences: {len(found)} findings, {len(unlisted)} not listed, {len(stale)} stale entries: "
          f"{'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
