#!/usr/bin/env python3
"""Holds the clocks and maximum delays that the timer read from one hand-off
SDC file to the specification's table of clocks by level.

    scripts/check_views.py --level neva_fep140 --mode func --report clocks.tsv

The report is the one scripts/views_clocks.tcl writes. The check fails on a
clock that differs in period or edges, on a clock that is missing or not in
the table, on a maximum delay that is none of the table's bounds for the
mode (the crossing bound, and in bist the BIST_EN bound), on a bound that no
maximum delay has, and on any line of the report or the table that it cannot
read. With --sdc it also fails on a line of the file that is not a plain SDC
command (a variable, an environment read, a condition or a source). A dollar
sign inside braces is part of a name, as the netlist's register names have
it, and not a variable.
"""
import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TABLE = ".. list-table:: Clocks of the hand-off constraints by level"
TOLERANCE = 5e-5

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--mode", required=True, choices=["func", "shift", "bist"])
parser.add_argument("--report", type=Path, required=True)
parser.add_argument("--spec", type=Path, default=ROOT / "doc/specification.rst")
parser.add_argument("--sdc", type=Path, help="the SDC file itself, which must be plain SDC")
args = parser.parse_args()
SDC_COMMANDS = {"create_clock", "create_generated_clock", "set_clock_uncertainty", "set_propagated_clock",
                "set_case_analysis", "set_driving_cell", "set_load", "set_max_fanout", "set_timing_derate",
                "set_input_delay", "set_output_delay", "set_max_delay", "set_false_path"}


def fail(message):
    print(f"check_views: {message}")
    sys.exit(1)


def table_rows(text):
    """Rows of the list-table that follows TABLE, each a list of cell texts."""
    lines = text.splitlines()
    try:
        start = lines.index(TABLE)
    except ValueError:
        fail(f"{args.spec}: no table '{TABLE[16:]}'")
    rows = []
    for line in lines[start + 1:]:
        if line.startswith("   * - "):
            rows.append([line[7:].strip()])
        elif line.startswith("     - ") and rows:
            rows[-1].append(line[7:].strip())
        elif line.startswith("   :") or not line.strip():
            if rows and not line.strip():
                break
        else:
            fail(f"{args.spec}: cannot read table line '{line}'")
    return rows


def clock_value(cell):
    match = re.fullmatch(r"([0-9.]+) \(([0-9.]+), ([0-9.]+)\)", cell)
    if not match:
        fail(f"{args.spec}: cannot read clock value '{cell}'")
    return tuple(float(value) for value in match.groups())


rows = table_rows(args.spec.read_text())
header = rows[0]
if header[:2] != ["Clock", "Modes"] or len(header) < 3:
    fail(f"{args.spec}: unexpected table header {header}")
levels = [cell.strip("`") for cell in header[2:]]
if args.level not in levels:
    fail(f"{args.spec}: no column for level {args.level} (columns {', '.join(levels)})")
column = 2 + levels.index(args.level)

expected = {}
bounds = {}
for row in rows[1:]:
    if len(row) != len(header):
        fail(f"{args.spec}: row {row} has {len(row)} cells, not {len(header)}")
    modes = [mode.strip() for mode in row[1].split(",")]
    if args.mode not in modes:
        continue
    if row[0].endswith(" bound"):
        bounds[row[0].replace("`", "")] = float(row[column])
    else:
        expected[row[0].strip("`")] = clock_value(row[column])
if not expected or "crossing bound" not in bounds:
    fail(f"{args.spec}: no clock or no crossing bound for {args.level} in mode {args.mode}")

found = {}
delays = []
for number, line in enumerate(args.report.read_text().splitlines(), 1):
    fields = line.split("\t")
    if fields[0] == "clock" and len(fields) == 6:
        found[fields[1]] = tuple(float(value) for value in fields[2:5])
    elif fields[0] == "max_delay" and len(fields) == 2:
        delays.append(float(fields[1]))
    else:
        fail(f"{args.report}:{number}: cannot read '{line}'")

failures = []
if args.sdc:
    for number, line in enumerate(args.sdc.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        command = line.split()[0]
        outside_braces = re.sub(r"\{[^{}]*\}", "", line)
        if command not in SDC_COMMANDS or "$" in outside_braces or "env(" in line:
            failures.append(f"{args.sdc.name}:{number}: not plain SDC: {line[:60]}")

for name, (period, rise, fall) in expected.items():
    if name not in found:
        failures.append(f"clock {name}: not found")
        continue
    got = found[name]
    if any(abs(a - b) > TOLERANCE for a, b in zip(got, (period, rise, fall))):
        failures.append(f"clock {name}: period {got[0]:g} edges ({got[1]:g}, {got[2]:g}), "
                        f"specification {period:g} ({rise:g}, {fall:g})")
    else:
        print(f"clock {name:12s} {got[0]:g} ns, edges {got[1]:g} and {got[2]:g}: as specified")
for name in sorted(set(found) - set(expected)):
    failures.append(f"clock {name}: not in the specification for mode {args.mode}")
if not delays:
    failures.append("no maximum delay read")
named = ", ".join(f"{name} {value:g} ns" for name, value in bounds.items())
wrong = [delay for delay in delays if all(abs(delay - value) > TOLERANCE for value in bounds.values())]
if wrong:
    failures.append(f"{len(wrong)} of {len(delays)} maximum delays are none of the bounds ({named}): "
                    f"{', '.join(f'{delay:g}' for delay in sorted(set(wrong)))}")
for name, value in bounds.items():
    if delays and not any(abs(delay - value) <= TOLERANCE for delay in delays):
        failures.append(f"no maximum delay has the {name} {value:g} ns")
if delays and not failures:
    counts = ", ".join(f"{sum(abs(delay - value) <= TOLERANCE for delay in delays)} the {name} {value:g} ns"
                       for name, value in bounds.items())
    print(f"maximum delays: {len(delays)}, {counts}")

for failure in failures:
    print(f"FAIL {failure}")
verdict = "FAIL" if failures else "pass"
print(f"views {args.level} {args.mode}: {verdict}")
sys.exit(1 if failures else 0)
