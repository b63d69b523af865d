#!/usr/bin/env python3
"""Continuous-integration steps: each is a command that must exit 0."""
import subprocess
import sys
import time

CONFIG = "signoff/wbe.toml"

STEPS = [
    ("lock, design, bench, coverage and mutants",
     ["signoff", "run", CONFIG, "--only", "lock,design,bench,coverage,mutants",
      "--out", "build/signoff/ci_function"]),
    ("flow through detailed routing and the layout check", ["make", "ci-check"]),
    ("floorplan and scan targets", ["make", "check-floorplan"]),
    ("early sign-off on the placed layout",
     ["signoff", "run", CONFIG, "--early", "build/place/wbe.def",
      "--out", "build/signoff/ci_early"]),
    ("equivalence of the routed netlist with the RTL",
     ["make", "equivalence", "NETLIST=build/eco/wbe.v", "EQUIV_THREADS=12", "EQUIV_WALL_S=5400"]),
    ("lock-step comparison with release 3.0 over every bench run", ["make", "-j8", "lockstep"]),
    ("registers that read what another domain's unregistered reset copy clears", ["make", "reset-copies"]),
]


def main():
    passed = 0
    failed = []
    for name, command in STEPS:
        print(f"=== {name}: {' '.join(command)}", flush=True)
        start = time.time()
        result = subprocess.run(command)
        minutes = (time.time() - start) / 60
        verdict = "passed" if result.returncode == 0 else f"failed (exit {result.returncode})"
        print(f"=== {name}: {verdict} in {minutes:.1f} min", flush=True)
        if result.returncode == 0:
            passed += 1
        else:
            failed.append(name)
    for name in failed:
        print(f"FAILED: {name}")
    print(f"{passed} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
