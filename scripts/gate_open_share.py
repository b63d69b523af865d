#!/usr/bin/env python3
"""Open share of every clock gate under the workload run, against the register load table."""
import argparse
import csv
import math
import os
import re
import sys

GATE = "wbe_clock_gate"
GATE_CELL = "u_cell"

# The counts of this check differ from the table's by at most 0.00014 on the unchanged design, from the reset
# cycles that the table leaves out, and the workload run repeats exactly. A hundredth is about 70 times that and
# lets the run's length change by 1% without a new table, while the most open gate (the video output, recorded at
# 0.838) stays 0.16 below an enable held high.
MARGIN = 0.01
TABLE_COLUMNS = ("unit", "clock", "bits", "load_all", "gated", "gate_open_all")

# Counted on the gate's own clock, as the load table counts its opens
COUNTERS = """
  // OPEN SHARE COUNTERS
  longint open_cycles = 0;
  longint open_count = 0;

  always @(posedge clk) begin
    open_cycles++;
    if ((enable | test_enable) === 1'b1)
      open_count++;
  end

  final
    $display("GATE_OPEN %m %0d %0d", open_count, open_cycles);
"""


class CheckError(Exception):
    """The check cannot run: an input is missing or cannot be read."""


def instrument(text):
    """The gate wrapper with counters of its open cycles."""
    module = re.search(r"^\s*module\s+" + GATE + r"\b.*?^\s*endmodule\b", text, re.S | re.M)
    if not module:
        raise CheckError(f"no module {GATE} in the wrapper")
    for port in ("clk", "enable", "test_enable"):
        if not re.search(r"\binput\s+(wire\s+|logic\s+)?" + port + r"\b", module.group(0)):
            raise CheckError(f"wrapper {GATE} has no input {port}")
    end = module.end() - len("endmodule")
    return text[:end] + COUNTERS + "\n" + text[end:]


def read_table(path):
    """Recorded open share of each gate, with its clock and the largest load share of its groups."""
    if not os.path.isfile(path):
        raise CheckError(f"load table {path} not found")
    with open(path, newline="") as handle:
        lines = [line for line in handle if not line.startswith("#")]
    reader = csv.DictReader(lines)
    missing = [column for column in TABLE_COLUMNS if column not in (reader.fieldnames or [])]
    if missing:
        raise CheckError(f"load table {path} has no column {', '.join(missing)}")
    gates = {}
    for number, row in enumerate(reader, start=2):
        where = f"{path}: row {number}"
        if None in row or any(row[column] is None for column in TABLE_COLUMNS):
            raise CheckError(f"{where} does not have the header's columns")
        if row["gated"] == "no":
            continue
        if not row["gated"].endswith("." + GATE_CELL):
            raise CheckError(f"{where}: gate {row['gated']} is not a {GATE_CELL} cell")
        try:
            share = float(row["gate_open_all"])
            load = float(row["load_all"])
            bits = int(row["bits"])
        except ValueError:
            raise CheckError(f"{where}: open share, load share or bits not a number") from None
        if not (0.0 <= share <= 1.0 and 0.0 <= load <= 1.0) or math.isnan(share) or math.isnan(load):
            raise CheckError(f"{where}: share outside 0 to 1")
        name = row["gated"][:-len(GATE_CELL) - 1]
        gate = gates.setdefault(name, {"clock": row["clock"], "open": share, "load": load, "bits": 0,
                                       "unit": row["unit"]})
        if gate["open"] != share or gate["clock"] != row["clock"]:
            raise CheckError(f"{where}: gate {name} recorded with two open shares or clocks")
        gate["load"] = max(gate["load"], load)
        gate["bits"] += bits
    if not gates:
        raise CheckError(f"load table {path} lists no gated group")
    return gates


def read_log(path):
    """Open and total cycles of each gate instance below dut, and whether the run passed."""
    if not os.path.isfile(path):
        raise CheckError(f"run log {path} not found")
    with open(path, errors="replace") as handle:
        text = handle.read()
    measured = {}
    for line in text.splitlines():
        if not line.startswith("GATE_OPEN"):
            continue
        match = re.fullmatch(r"GATE_OPEN \S*?\bdut\.(\S+) (\d+) (\d+)", line.strip())
        if not match:
            raise CheckError(f"{path}: line not understood: {line.strip()}")
        name, opens, cycles = match.group(1), int(match.group(2)), int(match.group(3))
        if name in measured:
            raise CheckError(f"{path}: gate {name} reported twice")
        if cycles == 0 or opens > cycles:
            raise CheckError(f"{path}: gate {name} has {opens} opens in {cycles} cycles")
        measured[name] = (opens, cycles)
    if not measured:
        raise CheckError(f"{path}: no gate reported its open cycles")
    passed = re.search(r"^BENCH PASS$", text, re.M) is not None and "BENCH FAIL" not in text
    return measured, passed


def compare(gates, measured, margin):
    """Every gate's measured share against its recorded one: rows, and those outside the margin."""
    unknown = sorted(set(measured) - set(gates))
    unmeasured = sorted(set(gates) - set(measured))
    if unknown or unmeasured:
        raise CheckError(f"gates of the run and of the table differ: {len(unknown)} not in the table "
                         f"(first {unknown[:1]}), {len(unmeasured)} not measured (first {unmeasured[:1]})")
    rows = []
    for name in sorted(gates):
        opens, cycles = measured[name]
        share = opens / cycles
        rows.append({"gate": name, "clock": gates[name]["clock"], "recorded": gates[name]["open"],
                     "load": gates[name]["load"], "measured": share, "cycles": cycles,
                     "outside": abs(share - gates[name]["open"]) > margin})
    return rows, [row for row in rows if row["outside"]]


def blind(gates, margin):
    """Gates whose recorded open share is within the margin of 1, where an enable held high goes unseen."""
    return sorted(name for name, gate in gates.items() if gate["open"] >= 1.0 - margin)


def check(table, log, margin):
    """(verdict, lines): 'within', 'outside' or 'failed run'. Raises CheckError where it cannot judge."""
    gates = read_table(table)
    measured, passed = read_log(log)
    rows, outside = compare(gates, measured, margin)
    spread = max(abs(row["measured"] - row["recorded"]) for row in rows)
    lines = [f"{len(rows)} gates, largest difference from the table {spread:.5f}, margin {margin:.5f}"]
    for row in outside:
        lines.append(f"  {row['gate']:44} {row['clock']:4} open {row['measured']:.5f}, recorded "
                     f"{row['recorded']:.5f} (load {row['load']:.5f})")
    if not passed:
        return "failed run", lines
    return ("outside" if outside else "within"), lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", required=True, help="register load table with each gate's open share")
    parser.add_argument("--log", help="workload run of the design with the counting gate wrapper")
    parser.add_argument("--margin", type=float, default=MARGIN)
    parser.add_argument("--instrument", nargs=2, metavar=("WRAPPER", "OUT"),
                        help="write the gate wrapper with its counters and stop")
    options = parser.parse_args()

    try:
        if options.instrument:
            with open(options.instrument[0]) as handle:
                text = instrument(handle.read())
            with open(options.instrument[1], "w") as handle:
                handle.write(text)
            return 0
        if not options.log:
            raise CheckError("no run log given")
        verdict, lines = check(options.table, options.log, options.margin)
    except (CheckError, OSError) as error:
        print(f"gate_open_share: FAIL, {error}")
        return 2
    print("\n".join(lines))
    gates = read_table(options.table)
    for name in blind(gates, options.margin):
        print(f"  held high unseen: {name} recorded open {gates[name]['open']:.5f}")
    print(f"gate_open_share: {'PASS' if verdict == 'within' else 'FAIL'}, {verdict}")
    return 0 if verdict == "within" else 1


if __name__ == "__main__":
    sys.exit(main())
