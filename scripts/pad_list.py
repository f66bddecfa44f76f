#!/usr/bin/env python3
"""Pad list of the finished chip, held to the pad tables of the floorplan and interface"""
import argparse
import csv
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
EDGES = ("south", "north", "west", "east")
SUPPLY_NETS = {"vdd": "VDD", "vss": "VSS", "iovdd": "IOVDD", "iovss": "IOVSS"}

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="def_file", default="build/layout/final.def")
parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the pad cells and the bond pad")
parser.add_argument("--floorplan", default=ROOT / "doc/floorplan.rst")
parser.add_argument("--interface", default=ROOT / "doc/interface.rst")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def fail(message):
    sys.exit(f"pad_list: {message}")


def section(path, title):
    text = Path(path).read_text()
    match = re.search(rf"^{re.escape(title)}\n[-~]+\n(.*?)(?=^\S[^\n]*\n[-~=]+\n|\Z)", text, re.M | re.S)
    if not match:
        fail(f"{path} has no section {title}")
    return match.group(1)


def list_tables(text):
    """Every list-table as rows of cells, each cell one line of text"""
    tables = []
    for block in re.findall(r"^\.\. list-table::.*?\n(?:[ \t]*\n|[ \t]+.*\n)*", text + "\n", re.M):
        rows = []
        for line in block.splitlines():
            if re.match(r"^\s*\* - ", line):
                rows.append([line.split("* - ", 1)[1].strip()])
            elif re.match(r"^\s*- ", line) and rows:
                rows[-1].append(line.split("- ", 1)[1].strip())
            elif line.strip() and rows and not line.strip().startswith(":"):
                rows[-1][-1] += " " + line.strip()
        tables.append(rows)
    return tables


def expand_pads(text):
    """'``x[3]`` down to ``x[1]``, VDD, VSS' to ['x[3]', 'x[2]', 'x[1]', 'vdd', 'vss']"""
    pads = []
    for item in text.replace("``", "").split(","):
        item = item.strip()
        item = re.sub(r"^core ", "", item)
        spread = re.fullmatch(r"(\w+)\[(\d+)\],? (?:down )?to (\w+)\[(\d+)\]", item)
        if spread:
            name, first, other, last = spread.groups()
            if name != other:
                fail(f"range '{item}' joins two buses")
            step = 1 if int(last) >= int(first) else -1
            pads += [f"{name}[{bit}]" for bit in range(int(first), int(last) + step, step)]
        elif item.lower() in SUPPLY_NETS:
            pads.append(item.lower())
        elif re.fullmatch(r"\w+(\[\d+\])?", item):
            pads.append(item)
        else:
            fail(f"cannot read pad entry '{item}'")
    return pads


def expand_positions(text):
    positions = []
    for item in text.split(","):
        spread = re.fullmatch(r"\s*(\d+) to (\d+)\s*", item)
        positions += list(range(int(spread[1]), int(spread[2]) + 1)) if spread else [int(item)]
    return positions


# ---- documents ----
pads_text = section(args.floorplan, "Pads")
tables = list_tables(pads_text)
if len(tables) < 2:
    fail(f"{args.floorplan}, section Pads, holds {len(tables)} pad tables, expected 2")

expected = {}
south_positions = {}
south_table, edge_table = tables[0], tables[1]
if south_table[0][:2] != ["Positions", "Pads"] or edge_table[0][:2] != ["Edge", "Pads"]:
    fail(f"{args.floorplan}: pad tables have headers {south_table[0]} and {edge_table[0]}")
expected["south"] = []
for positions_text, pads in south_table[1:]:
    positions, names = expand_positions(positions_text), expand_pads(pads)
    if len(positions) != len(names):
        fail(f"floorplan row '{positions_text}' gives {len(positions)} positions for {len(names)} pads")
    south_positions.update(zip(positions, names))
    expected["south"] += names
if sorted(south_positions) != list(range(1, len(south_positions) + 1)):
    fail(f"floorplan south positions are not 1 to {len(south_positions)} once each")
for edge, pads in edge_table[1:]:
    expected[edge] = expand_pads(pads)
if sorted(expected) != sorted(EDGES):
    fail(f"floorplan lists edges {sorted(expected)}")

match = re.search(r"ring of (\d+) pads", Path(args.floorplan).read_text())
if not match:
    fail(f"{args.floorplan} states no pad count ('ring of N pads')")
pad_count = int(match[1])

supply_cells = dict(zip(SUPPLY_NETS, re.findall(r"``(sg13g2_IOPad\w+)``", pads_text)[:4]))
for kind, cell in supply_cells.items():
    if cell.lower() != f"sg13g2_iopad{kind}":
        fail(f"floorplan names {cell} for the {kind} pads")

interface_pads = section(args.interface, "Pads")
direction_cells = {"in": re.search(r"Inputs are ``(\w+)``", interface_pads),
                   "out": re.search(r"outputs\s+``(\w+)``", interface_pads)}
if not all(direction_cells.values()):
    fail(f"{args.interface}, section Pads, names no input or output pad cell")
direction_cells = {key: value[1] for key, value in direction_cells.items()}
ports = {}
for row in list_tables(interface_pads)[0][1:]:
    port, direction, edge = row[0].strip("`"), row[1], row[2]
    bus = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", port)
    names = [f"{bus[1]}[{bit}]" for bit in range(int(bus[3]), int(bus[2]) + 1)] if bus else [port]
    for name in names:
        ports[name] = (direction, edge)

# ---- layout ----
macro_sizes = {}
for lef in args.lef:
    for macro, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", Path(lef).read_text(), re.M | re.S):
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
        if size:
            macro_sizes[macro] = (float(size[1]), float(size[2]))

def find(pattern, what):
    match = re.search(pattern, text, re.M | re.S)
    if not match:
        fail(f"{args.def_file} has no {what}")
    return match


text = Path(args.def_file).read_text()
units = int(find(r"^UNITS DISTANCE MICRONS (\d+)", "units")[1])
die = [int(value) / units for value in find(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", "die area").groups()]
components = find(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", "components")[1]
placed = {}
for name, cell, x, y, orient in re.findall(
        r"^\s*- (\S+) (\S+) .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", components, re.M):
    placed[name] = (cell, int(x) / units, int(y) / units, orient)

# the net on every bond pad, signal and supply
bond_nets = {}
for section_name in ("SPECIALNETS", "NETS"):
    body = find(rf"^{section_name} \d+ ;\n(.*?)^END {section_name}", section_name)[1]
    for net, connections in re.findall(r"^\s*- (\S+)((?: \( [^)]* \))+)", body, re.M):
        for instance in re.findall(r"\( (IO_BOND_\S+) pad \)", connections):
            bond_nets[instance] = net.replace("\\", "")

pad_cells = {name: value for name, value in placed.items()
             if re.fullmatch(r"sg13g2_IOPad\w+", value[0])}


def box(x, y, orient, width, height):
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


errors = []
rows = []
for name, (cell, x, y, orient) in pad_cells.items():
    if cell not in macro_sizes:
        fail(f"no size for {cell} in {' '.join(args.lef)}")
    x0, y0, x1, y1 = box(x, y, orient, *macro_sizes[cell])
    center = ((x0 + x1) / 2, (y0 + y1) / 2)
    distances = {"south": y0, "north": die[3] - y1, "west": x0, "east": die[2] - x1}
    edge = min(distances, key=distances.get)

    bond = f"IO_BOND_{name}"
    if bond not in placed:
        errors.append(f"{name} has no bond pad")
        continue
    bond_cell, bond_x, bond_y, bond_orient = placed[bond]
    if bond_cell not in macro_sizes:
        fail(f"no size for {bond_cell} in {' '.join(args.lef)}")
    bx0, by0, bx1, by1 = box(bond_x, bond_y, bond_orient, *macro_sizes[bond_cell])
    bond_center = ((bx0 + bx1) / 2, (by0 + by1) / 2)

    net = bond_nets.get(bond, "")
    kind = next((kind for kind in SUPPLY_NETS if cell.lower() == f"sg13g2_iopad{kind}"), None)
    pad = kind if kind else net
    supply = SUPPLY_NETS[kind] if kind else "-"
    if kind and net != SUPPLY_NETS[kind]:
        errors.append(f"{name}: bond pad on net '{net}', expected {SUPPLY_NETS[kind]}")
    if not net:
        errors.append(f"{name}: bond pad joins no net")

    # The bond pad stands in front of its pad cell, between it and the die edge.
    along = 0 if edge in ("south", "north") else 1
    if abs(bond_center[along] - center[along]) > 0.001:
        errors.append(f"{name}: bond pad center {bond_center} is off the pad cell's axis {center[along]}")
    outside = {"south": by1 <= y0, "north": by0 >= y1, "west": bx1 <= x0, "east": bx0 >= x1}[edge]
    if not outside:
        errors.append(f"{name}: bond pad does not lie between the pad cell and the {edge} die edge")

    rows.append({"edge": edge, "along": center[along], "pad": pad, "instance": name, "cell": cell,
                 "supply": supply, "bond_x_um": bond_center[0], "bond_y_um": bond_center[1]})

# order along each edge: west to east, south to north
found = {edge: sorted((row for row in rows if row["edge"] == edge), key=lambda row: row["along"])
         for edge in EDGES}
for edge in EDGES:
    for position, row in enumerate(found[edge], 1):
        row["position"] = position

if len(rows) != pad_count:
    errors.append(f"{len(rows)} pads in the layout, the floorplan states {pad_count}")
for edge in EDGES:
    names = [row["pad"] for row in found[edge]]
    if names != expected[edge]:
        errors.append(f"{edge} edge differs from the floorplan:\n    layout    {' '.join(names)}\n"
                      f"    floorplan {' '.join(expected[edge])}")
for position, name in sorted(south_positions.items()):
    row = found["south"][position - 1] if position <= len(found["south"]) else None
    if row is None or row["pad"] != name:
        errors.append(f"south position {position}: layout has {row['pad'] if row else 'nothing'}, "
                      f"frozen order has {name}")

# cells and edges of the signal pads, from the interface
for row in rows:
    if row["supply"] != "-":
        if row["cell"] != supply_cells[row["pad"]]:
            errors.append(f"{row['instance']}: cell {row['cell']}, floorplan names {supply_cells[row['pad']]}")
        continue
    if row["pad"] not in ports:
        errors.append(f"{row['instance']}: port {row['pad']} is not in the interface's pad table")
        continue
    direction, edge = ports[row["pad"]]
    if row["cell"] != direction_cells[direction]:
        errors.append(f"{row['pad']}: cell {row['cell']}, the interface gives {direction_cells[direction]} "
                      f"for direction {direction}")
    if row["edge"] != edge:
        errors.append(f"{row['pad']}: on the {row['edge']} edge, the interface gives {edge}")
missing = sorted(set(ports) - {row["pad"] for row in rows})
if missing:
    errors.append(f"ports without a pad: {' '.join(missing)}")

# The south row is spread at the pitch the floorplan derives the die from.
pitch = re.search(r"at a pitch of (\d+) um", Path(args.floorplan).read_text())
if pitch:
    steps = {round(b["along"] - a["along"], 3) for a, b in zip(found["south"], found["south"][1:])}
    if steps != {float(pitch[1])}:
        errors.append(f"south pad pitch {sorted(steps)} um, floorplan gives {pitch[1]} um")
else:
    errors.append(f"{args.floorplan} states no south pad pitch")

if errors:
    print("\n".join(f"pad_list: {error}" for error in errors))
    sys.exit(f"pad_list: FAIL, {len(errors)} differences, {args.out} not written")

out = Path(args.out)
out.parent.mkdir(parents=True, exist_ok=True)
with open(out, "w", newline="") as stream:
    writer = csv.writer(stream)
    writer.writerow(["edge", "position", "pad", "instance", "cell", "supply", "bond_x_um", "bond_y_um"])
    for edge in EDGES:
        for row in found[edge]:
            writer.writerow([edge, row["position"], row["pad"], row["instance"], row["cell"], row["supply"],
                             f"{row['bond_x_um']:.3f}", f"{row['bond_y_um']:.3f}"])
counts = ", ".join(f"{edge} {len(found[edge])}" for edge in EDGES)
print(f"pad_list: pass, {len(rows)} pads ({counts}), held to the floorplan and interface, wrote {out}")
