#!/usr/bin/env python3
"""Pad ring and top-level pins of a layout's DEF, written as a list or compared with one"""
import argparse
import csv
import hashlib
import io
import re
import shlex
import sys
from pathlib import Path

RING_CELLS = {
    "pad": re.compile(r"sg13g2_IOPad\w*$"),
    "bond": re.compile(r"bondpad_\w+$"),
    "ring": re.compile(r"sg13g2_(Corner|Filler\d+)$"),
}
COLUMNS = ("kind", "name", "cell", "direction", "layer", "x_um", "y_um", "orientation", "shape_um")
POINT = r"\(\s*(-?\d+)\s+(-?\d+)\s*\)"

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("def_file", help="final.def of the layout")
group = parser.add_mutually_exclusive_group(required=True)
group.add_argument("--reference", help="list to compare with")
group.add_argument("--write", help="write the list of this DEF here")
args = parser.parse_args()


def fail(message):
    sys.exit(f"pad_compare: {message}")


def statements(lines):
    """DEF statements of a section, each joined onto one line"""
    text = ""
    for line in lines:
        text += " " + line.strip()
        if text.rstrip().endswith(";"):
            yield text.strip()
            text = ""


def read_def(path):
    units = None
    design = die = None
    rows = []
    section = None
    body = []
    done = set()
    with open(path) as stream:
        for line in stream:
            word = line.split(None, 1)[0] if line.strip() else ""
            if section:
                if word == "END":
                    rows += (components if section == "COMPONENTS" else pins)(body, units)
                    done.add(section)
                    if len(done) == 2:
                        break
                    section = None
                    body = []
                else:
                    body.append(line)
            elif word == "DESIGN":
                design = line.split()[1]
            elif word == "UNITS":
                units = int(line.split()[3])
            elif word == "DIEAREA":
                die = [int(value) for pair in re.findall(POINT, line) for value in pair]
            elif word in ("COMPONENTS", "PINS"):
                section = word
    if not units or not design or not die:
        fail(f"{path} has no DESIGN, UNITS or DIEAREA")
    rows.append(row("die", design, shape=" ".join(microns(value, units) for value in die)))
    return rows


def microns(value, units):
    return f"{int(value) / units:.3f}"


def row(kind, name, cell="", direction="", layer="", x="", y="", orientation="", shape=""):
    return dict(zip(COLUMNS, (kind, name, cell, direction, layer, x, y, orientation, shape)))


def components(body, units):
    rows = []
    for statement in statements(body):
        match = re.match(r"-\s+(\S+)\s+(\S+)", statement)
        if not match:
            continue
        name, cell = match.groups()
        kind = next((kind for kind, pattern in RING_CELLS.items() if pattern.match(cell)), None)
        if kind is None:
            continue
        place = re.search(r"\+\s+(?:FIXED|PLACED|COVER)\s*" + POINT + r"\s*(\w+)", statement)
        x, y, orientation = (microns(place[1], units), microns(place[2], units), place[3]) if place else ("", "", "")
        rows.append(row(kind, name, cell, x=x, y=y, orientation=orientation))
    return rows


def pins(body, units):
    """One row a port, so a supply pin with several pads gives several rows"""
    rows = []
    for statement in statements(body):
        match = re.match(r"-\s+(\S+)", statement)
        if not match:
            continue
        name = match[1]
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", statement)
        use = re.search(r"\+\s+USE\s+(\w+)", statement)
        direction = " ".join(word[1] for word in (direction, use) if word)
        for port in re.split(r"\+\s+PORT\b", statement)[1:] or [statement]:
            layers = sorted(set(re.findall(r"\+\s+LAYER\s+(\S+)", port)))
            shapes = sorted(" ".join(microns(value, units) for value in shape[1:])
                            for shape in re.findall(r"\+\s+LAYER\s+(\S+)(?:\s+\+\s+\w+\s+\S+)*\s*"
                                                    + POINT + r"\s*" + POINT, port))
            place = re.search(r"\+\s+(?:FIXED|PLACED|COVER)\s*" + POINT + r"\s*(\w+)", port)
            x, y, orientation = (microns(place[1], units), microns(place[2], units), place[3]) if place else ("", "", "")
            rows.append(row("pin", name, direction=direction, layer=" ".join(layers),
                            x=x, y=y, orientation=orientation, shape=", ".join(shapes)))
    return rows


def key(entry):
    return (entry["kind"], entry["name"]) + ((entry["x_um"], entry["y_um"]) if entry["kind"] == "pin" else ())


def describe(entry):
    fields = [f"{column} {entry[column]}" for column in COLUMNS[2:] if entry[column]]
    return f"{entry['kind']} {entry['name']}: " + ", ".join(fields)


path = Path(args.def_file)
if not path.is_file():
    fail(f"no DEF {path}")
KINDS = ("die", "pad", "bond", "ring", "pin")
rows = sorted(read_def(path), key=lambda entry: (KINDS.index(entry["kind"]), entry["name"],
                                                    float(entry["x_um"] or 0), float(entry["y_um"] or 0)))
counts = {kind: sum(entry["kind"] == kind for entry in rows) for kind in ("pad", "bond", "ring", "pin")}
pin_names = len({entry["name"] for entry in rows if entry["kind"] == "pin"})
summary = (f"{counts['pad']} pads, {counts['bond']} bond pads, {counts['ring']} corner and filler cells, "
           f"{pin_names} pins with {counts['pin']} ports")
if not counts["pad"] or not counts["pin"]:
    fail(f"{path}: {summary}, nothing to compare")

if args.write:
    digest = hashlib.sha256(path.read_bytes()).hexdigest()
    command = shlex.join(["python3", "scripts/pad_compare.py", "--write", args.write, args.def_file])
    text = io.StringIO()
    text.write(f"# Generated by `{command}`, from a final.def with sha256 {digest}; do not edit\n")
    writer = csv.DictWriter(text, fieldnames=COLUMNS, lineterminator="\n")
    writer.writeheader()
    writer.writerows(rows)
    Path(args.write).write_text(text.getvalue())
    print(f"pad_compare: wrote {args.write}, {summary}")
    sys.exit(0)

reference_path = Path(args.reference)
if not reference_path.is_file():
    fail(f"no reference list {reference_path}")
lines = reference_path.read_text().splitlines()
if not lines or not lines[0].startswith("# Generated by"):
    fail(f"{reference_path} does not begin with its generating command")
reference = list(csv.DictReader(lines[1:]))
if not reference or set(reference[0]) != set(COLUMNS):
    fail(f"{reference_path} has no rows or other columns than {', '.join(COLUMNS)}")

expected = {key(entry): entry for entry in reference}
found = {key(entry): entry for entry in rows}
if len(expected) != len(reference) or len(found) != len(rows):
    fail("two rows with the same kind, name and position")
differences = []
for name in sorted(expected.keys() | found.keys()):
    old, new = expected.get(name), found.get(name)
    if new is None:
        differences.append(f"missing  {describe(old)}")
    elif old is None:
        differences.append(f"added    {describe(new)}")
    elif old != new:
        changed = [f"{column} {old[column] or '-'} -> {new[column] or '-'}" for column in COLUMNS if old[column] != new[column]]
        differences.append(f"changed  {new['kind']} {new['name']}: " + ", ".join(changed))
for line in differences:
    print(line)
if differences:
    plural = "s" if len(differences) > 1 else ""
    print(f"pad_compare: FAIL, {len(differences)} difference{plural} between {path} and {reference_path}")
    sys.exit(1)
print(f"pad_compare: pass, {path} equals {reference_path}: {summary}")
