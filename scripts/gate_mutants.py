#!/usr/bin/env python3
"""Mutants of the clock gates: each gate's enable held high and held low, under the bench runs and the open shares."""
import argparse
import concurrent.futures
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time

import gate_open_share

GATE = "wbe_clock_gate"


def fail(message):
    sys.exit(f"gate_mutants: {message}")


def strip_comments(text):
    """Blanks comments out and keeps every offset and line of the text."""
    def blank(match):
        return re.sub(r"[^\n]", " ", match.group(0))
    return re.sub(r"/\*.*?\*/|//[^\n]*", blank, text, flags=re.S)


def balanced(text, start):
    """Offset just past the parenthesis that closes the one at start."""
    depth = 0
    for index in range(start, len(text)):
        depth += {"(": 1, ")": -1}.get(text[index], 0)
        if depth == 0:
            return index + 1
    fail("unbalanced parentheses")


def constants(body):
    """Values of the module's parameters (defaults) and local parameters that are plain integers."""
    values = {}
    for match in re.finditer(r"\b(?:localparam|parameter)\s+(?:int\s+|integer\s+|logic\s*(?:\[[^\]]*\])?\s*)?"
                             r"(\w+)\s*=\s*([^;,)]+)", body):
        try:
            values[match.group(1)] = evaluate(match.group(2), values)
        except ValueError:
            continue
    return values


def evaluate(expression, values):
    text = re.sub(r"\b[A-Za-z_]\w*\b", lambda match: str(values[match.group(0)]) if match.group(0) in values
                  else match.group(0), expression.strip())
    text = re.sub(r"\b\d+'[dD](\d+)\b", r"\1", text)
    if not re.fullmatch(r"[\d\s+\-*/()%<>]+", text):
        raise ValueError(expression)
    return int(eval(text.replace("/", "//")))


def loops_around(body, position, values, where):
    """Enclosing generate loops of an offset: (label, genvar, values) from the outside in."""
    stack = []
    for match in re.finditer(r"\bfor\s*\(\s*genvar\s+(\w+)\s*=\s*([^;]+);\s*\1\s*(<=|<|!=)\s*([^;]+);"
                             r"\s*\1\s*(\+\+|\+=\s*1)\s*\)\s*begin\s*:\s*(\w+)|\bbegin\b|\bend\b", body[:position]):
        if match.group(1):
            try:
                first = evaluate(match.group(2), values)
                bound = evaluate(match.group(4), values)
            except (ValueError, KeyError) as error:
                fail(f"{where}: loop bound of {match.group(1)} not understood ({error})")
            last = bound if match.group(3) == "<=" else bound - 1
            stack.append((match.group(6), match.group(1), list(range(first, last + 1))))
        elif match.group(0) == "begin":
            stack.append(None)
        elif stack:
            stack.pop()
        else:
            fail(f"{where}: an end without a begin")
    return [item for item in stack if item is not None]


def find_gates(root, files):
    """Every elaborated gate: (file, line, module, path, enable span, condition)."""
    gates = []
    for path in files:
        with open(os.path.join(root, path)) as handle:
            text = handle.read()
        clean = strip_comments(text)
        for module in re.finditer(r"^\s*module\s+(\w+)\b(.*?)^\s*endmodule\b", clean, re.S | re.M):
            body_start = module.start(2)
            body = clean[body_start:module.end(2)]
            values = constants(body)
            for instance in re.finditer(r"\b" + GATE + r"\s*(#\s*\()?", body):
                position = instance.end()
                if instance.group(1):
                    position = balanced(body, position - 1)
                name = re.match(r"\s*(\w+)\s*\(", body[position:])
                if not name:
                    continue
                line = text.count("\n", 0, body_start + instance.start()) + 1
                where = f"{path}:{line}"
                ports_start = position + name.end() - 1
                ports_end = balanced(body, ports_start)
                enable = re.search(r"\.enable\s*\(", body[ports_start:ports_end])
                if not enable:
                    fail(f"{where}: gate {name.group(1)} has no enable connection")
                open_at = ports_start + enable.end() - 1
                span = (body_start + open_at + 1, body_start + balanced(body, open_at) - 1)
                loops = loops_around(body, instance.start(), values, where)
                combinations = [[]]
                for label, genvar, indices in loops:
                    combinations = [done + [(label, genvar, index)] for done in combinations for index in indices]
                for combination in combinations:
                    scope = ".".join(f"{label}[{index}]" for label, _, index in combination)
                    condition = " && ".join(f"({genvar} == {index})" for _, genvar, index in combination)
                    gates.append({"file": path, "line": line, "module": module.group(1),
                                  "instance": ".".join(filter(None, [module.group(1), scope, name.group(1)])),
                                  "span": span, "condition": condition})
    return gates


def mutate(text, gate, value):
    start, end = gate["span"]
    original = text[start:end].strip()
    held = f"1'b{value}"
    replacement = f"({gate['condition']}) ? {held} : ({original})" if gate["condition"] else held
    return text[:start] + replacement + text[end:]


def make_root(folder, snapshot, design, options, changed=None):
    """A root with its own design files, whose RTL is the snapshot but for one changed file: one for the
    locked bench, one for the extra bench and one whose gate wrapper counts its open cycles."""
    os.makedirs(os.path.join(folder, "rtl"), exist_ok=True)
    files = []
    for path in design["files"]:
        target = os.path.join(folder, path)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        if changed and path == changed[0]:
            with open(target, "w") as handle:
                handle.write(changed[1])
        elif not os.path.exists(target):
            os.link(os.path.join(snapshot, path), target)
        files.append(os.path.abspath(target))
    copy = dict(design)
    copy["files"] = files
    write_json(os.path.join(folder, "design.json"), copy)

    if options.extra_bench:
        extra = dict(copy)
        extra["bench"] = dict(design["bench"], top=options.extra_bench[0], files=options.extra_bench[1:],
                              plusargs=[f"+test={run}" for run in options.extra_runs])
        write_json(os.path.join(folder, "design_extra.json"), extra)

    if options.open_table:
        counting = dict(copy)
        counting["files"] = [options.counting_gate if os.path.basename(path) == GATE + ".sv" else path
                             for path in files]
        write_json(os.path.join(folder, "design_open.json"), counting)
    return os.path.join(folder, "design.json")


def write_json(path, content):
    with open(path, "w") as handle:
        json.dump(content, handle, indent=2)


def run_once(options, design_json, folder, run, timeout):
    """One bench run through make; its verdict and seconds. Runs of the extra bench take its design file."""
    environment = {key: value for key, value in os.environ.items() if key not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL")}
    if run in options.extra_runs:
        design_json = os.path.join(os.path.dirname(design_json), "design_extra.json")
    log = os.path.join(folder, f"{run}.log")
    command = options.make.split() + ["-s", log, f"DESIGN_JSON={design_json}", f"BENCH_DIR={folder}"]
    start = time.time()
    process = subprocess.Popen(command, env=environment, stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT,
                               start_new_session=True)
    try:
        process.wait(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()
        return "time-out", time.time() - start
    seconds = time.time() - start
    try:
        with open(log, errors="replace") as handle:
            text = handle.read()
        with open(log + ".status") as handle:
            status = int(handle.read().strip())
    except (OSError, ValueError):
        return "not built", seconds
    test = run.split("-random")[0]
    if not re.search(r"^" + re.escape(test) + r": clk_core ", text, re.M):
        return "not built", seconds
    passed = status == 0 and re.search(r"^BENCH PASS$", text, re.M) and "BENCH FAIL" not in text
    return ("pass" if passed else "fail"), seconds


def open_share(options, folder, timeout):
    """The workload run with counting gates, against the load table: (verdict, lines, seconds)."""
    run_folder = os.path.join(folder, "open")
    os.makedirs(run_folder, exist_ok=True)
    verdict, seconds = run_once(options, os.path.join(folder, "design_open.json"), run_folder, options.open_run,
                                timeout)
    if verdict in ("time-out", "not built"):
        return verdict, [], seconds
    try:
        verdict, lines = gate_open_share.check(options.open_table, os.path.join(run_folder, f"{options.open_run}.log"),
                                               options.open_margin)
    except gate_open_share.CheckError as error:
        return "check error", [str(error)], seconds
    return verdict, lines, seconds


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", default=".", help="where the working design file and RTL are read")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--out", required=True)
    parser.add_argument("--runs", nargs="+", required=True, help="run names as the bench's log names, in make")
    parser.add_argument("--make", default="make")
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("--only", help="a regular expression on the instance names")
    parser.add_argument("--held", type=int, choices=(0, 1), help="only the mutants that hold the enable at this value")
    parser.add_argument("--extra-bench", nargs="+", metavar=("TOP", "FILE"),
                        help="top and files of a second bench of the same design")
    parser.add_argument("--extra-runs", nargs="*", default=[], help="runs among --runs that the second bench makes")
    parser.add_argument("--open-table", help="load table whose gate open shares every mutant that passes the runs "
                                             "is held to under the open run")
    parser.add_argument("--open-run", default="workload", help="run that measures the open shares")
    parser.add_argument("--open-margin", type=float, default=gate_open_share.MARGIN)
    parser.add_argument("--lockstep", action="store_true",
                        help="run the lock-step comparison on every survivor and on the unchanged design")
    options = parser.parse_args()
    if options.extra_runs and not options.extra_bench:
        fail("--extra-runs needs --extra-bench")

    with open(os.path.join(options.root, options.design)) as handle:
        design = json.load(handle)
    out = os.path.abspath(options.out)
    shutil.rmtree(out, ignore_errors=True)
    snapshot = os.path.join(out, "snapshot")
    for path in design["files"]:
        os.makedirs(os.path.dirname(os.path.join(snapshot, path)), exist_ok=True)
        shutil.copy(os.path.join(options.root, path), os.path.join(snapshot, path))
    gates = find_gates(snapshot, design["files"])
    if options.only:
        gates = [gate for gate in gates if re.search(options.only, gate["instance"])]
    if not gates:
        fail("no clock gate found")
    values = (1, 0) if options.held is None else (options.held,)
    print(f"gate_mutants: {len(gates)} gates, {len(values) * len(gates)} mutants, runs {' '.join(options.runs)}"
          + (f", then open shares under {options.open_run} against {options.open_table} within "
             f"{options.open_margin}" if options.open_table else ""), flush=True)

    # COUNTING GATE WRAPPER
    if options.open_table:
        wrapper = [path for path in design["files"] if os.path.basename(path) == GATE + ".sv"]
        if len(wrapper) != 1:
            fail(f"no single {GATE}.sv among the design files")
        options.counting_gate = os.path.join(out, "open", GATE + ".sv")
        os.makedirs(os.path.dirname(options.counting_gate), exist_ok=True)
        try:
            with open(os.path.join(snapshot, wrapper[0])) as handle:
                counting = gate_open_share.instrument(handle.read())
            blind = gate_open_share.blind(gate_open_share.read_table(options.open_table), options.open_margin)
        except gate_open_share.CheckError as error:
            fail(str(error))
        with open(options.counting_gate, "w") as handle:
            handle.write(counting)

    # UNCHANGED DESIGN
    # Every run must pass first; its times order the runs and bound a mutant's run
    base = os.path.join(out, "unchanged")
    base_json = make_root(base, snapshot, design, options)
    with concurrent.futures.ThreadPoolExecutor(options.jobs) as pool:
        base_open = pool.submit(open_share, options, base, 3600) if options.open_table else None
        results = dict(zip(options.runs, pool.map(lambda run: run_once(options, base_json, base, run, 3600),
                                                  options.runs)))
        base_open = base_open.result() if base_open else None
    bad = [f"{run} ({verdict})" for run, (verdict, _) in results.items() if verdict != "pass"]
    if bad:
        fail(f"the unchanged design fails {', '.join(bad)}; logs in {base}")
    order = sorted(options.runs, key=lambda run: results[run][1])
    timeout = {run: max(300.0, 10 * results[run][1]) for run in order}
    print("gate_mutants: unchanged design passes every run (" +
          ", ".join(f"{run} {results[run][1]:.0f} s" for run in order) + ")", flush=True)
    if base_open:
        verdict, lines, seconds = base_open
        if verdict != "within":
            fail(f"open shares of the unchanged design: {verdict}; " + "; ".join(line.strip() for line in lines))
        open_timeout = max(300.0, 10 * seconds)
        print(f"gate_mutants: unchanged design within the open-share margin ({lines[0]}, {seconds:.0f} s)", flush=True)
        for name in blind:
            print(f"gate_mutants: an enable held high is unseen by the open shares at {name}", flush=True)

    # MUTANTS
    texts = {}
    for path in design["files"]:
        with open(os.path.join(snapshot, path)) as handle:
            texts[path] = handle.read()

    # A mutant that passes every run is held to the load table's open shares
    def mutant(item):
        number, gate, value = item
        folder = os.path.join(out, f"mutant{number:03d}")
        design_json = make_root(folder, snapshot, design, options,
                                (gate["file"], mutate(texts[gate["file"]], gate, value)))
        start = time.time()
        for run in order:
            verdict, _ = run_once(options, design_json, folder, run, timeout[run])
            if verdict != "pass":
                return number, gate, value, verdict, run, time.time() - start
        if options.open_table:
            verdict, lines, _ = open_share(options, folder, open_timeout)
            if verdict != "within":
                detail = " ".join((lines[1] if verdict == "outside" and len(lines) > 1 else "; ".join(lines)).split())
                verdict = {"outside": "open", "failed run": "fail"}.get(verdict, verdict)
                return number, gate, value, verdict, f"open share: {detail}", time.time() - start
        return number, gate, value, "survived", "", time.time() - start

    items = [(2 * index + value_index, gate, value)
             for index, gate in enumerate(gates) for value_index, value in enumerate((1, 0)) if value in values]
    rows = []
    with concurrent.futures.ThreadPoolExecutor(options.jobs) as pool:
        for row in pool.map(mutant, items):
            rows.append(row)
            number, gate, value, verdict, run, seconds = row
            outcome = f"caught by {run}" if verdict in ("fail", "time-out", "open") else verdict.upper()
            print(f"  {number:3d} {gate['instance']:44} enable={value}  {outcome} ({seconds:.0f} s)", flush=True)

    # LOCK-STEP ON THE SURVIVORS
    lockstep = {}
    survivors = [row for row in rows if row[3] == "survived"]
    if options.lockstep and survivors:
        environment = {key: value for key, value in os.environ.items()
                       if key not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL")}
        for number, folder in [(None, base)] + [(row[0], os.path.join(out, f"mutant{row[0]:03d}")) for row in survivors]:
            command = options.make.split() + [f"-j{options.jobs}", "lockstep", f"LOCKSTEP_ROOT={folder}",
                                              f"LOCKSTEP_DIR={folder}/lockstep"]
            result = subprocess.run(command, env=environment, stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
            lockstep[number] = "passes" if result.returncode == 0 else "fails"
        print(f"gate_mutants: lock-step on the unchanged design {lockstep[None]}", flush=True)

    # TABLE
    lines = [f"{'mutant':>6}  {'instance':44} {'source':28} {'enable':6}  result" +
             ("  lock-step" if lockstep else "")]
    for number, gate, value, verdict, run, seconds in sorted(rows, key=lambda row: row[0]):
        outcome = {"fail": f"caught by {run}", "time-out": f"caught by {run} (time-out)",
                   "open": f"caught by {run}", "survived": "SURVIVED", "not built": f"NOT BUILT ({run})",
                   "check error": f"CHECK ERROR ({run})"}[verdict]
        extra = f"  {lockstep.get(number, '')}" if lockstep else ""
        lines.append(f"{number:6d}  {gate['instance']:44} {gate['file'] + ':' + str(gate['line']):28} "
                     f"{'held ' + str(value):6}  {outcome}{extra}")
    unbuilt = [row for row in rows if row[3] in ("not built", "check error")]
    lines.append(f"{len(rows)} mutants of {len(gates)} gates: {len(rows) - len(survivors) - len(unbuilt)} caught, "
                 f"{len(survivors)} survived, {len(unbuilt)} not built or not judged")
    for value in values:
        kind = [row for row in rows if row[2] == value]
        by_run = sum(1 for row in kind if row[3] in ("fail", "time-out"))
        by_open = sum(1 for row in kind if row[3] == "open")
        lines.append(f"held {value}: {len(kind)} mutants, {by_run} caught by a run, {by_open} by the open shares, "
                     f"{sum(1 for row in kind if row[3] == 'survived')} survived")
    with open(os.path.join(out, "table.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if unbuilt else 0


if __name__ == "__main__":
    sys.exit(main())
