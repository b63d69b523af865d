#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import subprocess
import sys
import time


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def describe(inputs, variables, command):
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        sys.exit("stamp: missing inputs: " + " ".join(missing))
    return {
        "command": command,
        "inputs": {path: digest(path) for path in sorted(set(inputs))},
        "env": {name: os.environ.get(name, "") for name in sorted(set(variables))},
    }


def up_to_date(stamp, wanted, outputs):
    if not os.path.isfile(stamp):
        return False
    with open(stamp) as handle:
        kept = json.load(handle)
    if {key: kept.get(key) for key in wanted} != wanted:
        return False
    for path in outputs:
        if not os.path.isfile(path) or kept.get("outputs", {}).get(path) != digest(path):
            return False
    return True


def run(command, log):
    os.makedirs(os.path.dirname(log) or ".", exist_ok=True)
    start = time.time()
    with open(log, "w") as record:
        process = subprocess.Popen(command, shell=True, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True, errors="replace")
        for line in process.stdout:
            record.write(line)
            sys.stdout.write(line)
        status = process.wait()
        record.write(f"# exit {status} after {time.time() - start:.0f} s\n")
    return status


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp")
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--env", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("--log", required=True)
    arguments = sys.argv[1:]
    if "--" not in arguments:
        sys.exit("stamp: give the stage's command after --")
    split = arguments.index("--")
    options = parser.parse_args(arguments[:split])

    command = " ".join(arguments[split + 1:])
    wanted = describe(options.inputs, options.env, command)
    name = os.path.basename(os.path.dirname(options.stamp))
    if up_to_date(options.stamp, wanted, options.outputs):
        print(f"{name}: inputs unchanged, kept")
        return 0

    if os.path.exists(options.stamp):
        os.remove(options.stamp)
    status = run(command, options.log)
    if status != 0:
        print(f"{name}: failed with exit {status}, see {options.log}", file=sys.stderr)
        return status
    missing = [path for path in options.outputs if not os.path.isfile(path)]
    if missing:
        print(f"{name}: no output " + " ".join(missing), file=sys.stderr)
        return 1

    wanted["outputs"] = {path: digest(path) for path in options.outputs}
    with open(options.stamp, "w") as handle:
        json.dump(wanted, handle, indent=1)
    return 0


if __name__ == "__main__":
    sys.exit(main())
