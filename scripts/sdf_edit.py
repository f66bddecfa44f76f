#!/usr/bin/env python3
"""Edits the router's SDF for the kit's SRAM simulation models by a table of rewrites"""
import argparse
import fnmatch
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("sdf", help="SDF as the router wrote it")
parser.add_argument("--rewrites", required=True, help="table of rewrites")
parser.add_argument("--leave-out", type=int, action="append", default=[],
                    help="line number of a table row to leave out (fault copies only)")
parser.add_argument("--header", default="", help="comment line put after the header's first line")
parser.add_argument("--out", required=True)
args = parser.parse_args()


left_out = []


def table(path):
    rows = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 4:
            sys.exit(f"sdf_edit: {path}:{number}: expected four tab-separated fields")
        cell, kind, pins, value = fields
        if kind not in ("path", "condition", "bond pad"):
            sys.exit(f"sdf_edit: {path}:{number}: unknown rewrite {kind}")
        if number in args.leave_out:
            print(f"sdf_edit: row {number} left out: {line}")
            left_out.append(number)
            continue
        if kind == "condition":
            data, clock = pins.split(" > ")
            pins = (tuple(data.split()), clock.strip())
        elif kind == "path":
            pins = tuple(pins.split())
        rows.append({"line": number, "cell": cell, "kind": kind, "pins": pins, "value": value, "uses": 0})
    return rows


rows = table(args.rewrites)
for number in set(args.leave_out) - set(left_out):
    sys.exit(f"sdf_edit: no table row on line {number} to leave out")

check_line = re.compile(
    r"^(\s*)\((SETUP|HOLD) (\((?:COND \S+ )?\((?:posedge|negedge) (\S+?)\)\)|\((?:posedge|negedge) (\S+?)\)) "
    r"(\((?:COND \S+ )?\((?:posedge|negedge) (\S+?)\)\)|\((?:posedge|negedge) (\S+?)\)) (\(.*\))\)\s*$")
edge_of = re.compile(r"\((posedge|negedge) (\S+?)\)")
iopath_line = re.compile(r"^(\s*)\(IOPATH (\S+) (\S+) (.*)\)\s*$")
interconnect_line = re.compile(r"^\s*\(INTERCONNECT (\S+) (\S+) (.*)\)\s*$")


def base(pin):
    return pin.split("[")[0]


def unescape(name):
    return name.replace("\\", "")


lines = Path(args.sdf).read_text().splitlines()
out = []
cell = None
section = None
unparsed = []
added = 0
conditioned = 0
dropped = 0
for number, line in enumerate(lines, 1):
    stripped = line.strip()
    match = re.match(r'\(CELLTYPE "(\S+)"\)', stripped)
    if match:
        cell = match.group(1)
    if stripped.startswith("(DELAY"):
        section = "delay"
    elif stripped.startswith("(TIMINGCHECK"):
        section = "check"
    cell_rows = [row for row in rows if row["cell"] == cell]

    # interconnects to the bond pads, which are not in the netlist
    match = interconnect_line.match(line)
    if match and cell == "neva_fep":
        pad_rows = [row for row in cell_rows if row["kind"] == "bond pad"
                    and any(fnmatch.fnmatch(unescape(end), row["pins"]) for end in match.group(1, 2))]
        if pad_rows:
            values = re.findall(r"-?\d+\.\d+", match.group(3))
            wanted = pad_rows[0]["value"]
            if not values or (wanted != "-" and any(float(value) != float(wanted) for value in values)):
                sys.exit(f"sdf_edit: line {number}: bond pad interconnect not at {wanted}: {stripped}")
            pad_rows[0]["uses"] += 1
            dropped += 1
            continue

    if not cell_rows or cell == "neva_fep":
        out.append(line)
        continue

    # read paths from the BIST clocks with the functional clock's values
    match = iopath_line.match(line)
    if match and section == "delay":
        out.append(line)
        indent, source, sink, values = match.groups()
        for row in cell_rows:
            if row["kind"] == "path" and source == row["value"] and base(sink) == row["pins"][1]:
                out.append(f"{indent}(IOPATH {row['pins'][0]} {sink} {values})")
                row["uses"] += 1
                added += 1
        continue

    # check conditions on the clock end alone, as the model has them
    if section == "check" and stripped.startswith(("(SETUP", "(HOLD")):
        match = check_line.match(line)
        if not match:
            unparsed.append((number, stripped))
            out.append(line)
            continue
        indent, kind = match.group(1), match.group(2)
        data_end, clock_end, values = match.group(3), match.group(6), match.group(9)
        data_edge, data_pin = edge_of.search(data_end).groups()
        clock_edge, clock_pin = edge_of.search(clock_end).groups()
        found = [row for row in cell_rows if row["kind"] == "condition"
                 and base(data_pin) in row["pins"][0] and clock_pin == row["pins"][1]]
        if len(found) != 1:
            unparsed.append((number, stripped))
            out.append(line)
            continue
        found[0]["uses"] += 1
        conditioned += 1
        out.append(f"{indent}({kind} ({data_edge} {data_pin}) (COND {found[0]['value']} ({clock_edge} {clock_pin})) {values})")
        continue
    out.append(line)

if unparsed and not args.leave_out:
    for number, text in unparsed[:20]:
        print(f"sdf_edit: line {number}: no rewrite for {text}")
    sys.exit(f"sdf_edit: {len(unparsed)} SRAM check lines without a rewrite")
unused = [row for row in rows if row["uses"] == 0]
for row in unused:
    print(f"sdf_edit: row {row['line']} ({row['cell']} {row['kind']}) matched nothing")
if unused:
    sys.exit(1)

if args.header:
    out.insert(0, f"// {args.header}")
Path(args.out).write_text("\n".join(out) + "\n")
print(f"sdf_edit: {added} read paths added, {conditioned} check conditions written, "
      f"{dropped} bond pad interconnects dropped, {len(rows)} rewrites, {args.out}")
