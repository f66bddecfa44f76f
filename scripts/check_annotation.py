#!/usr/bin/env python3
"""Annotation of an SDF on the chip netlist: the simulator's summary, the instances and the SRAM entries"""
import argparse
import json
import re
import sys
from collections import Counter
from pathlib import Path

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--sdf", required=True)
parser.add_argument("--annotation", required=True,
                    help="the simulator's annotation summary of a run that read the SDF, as JSON")
parser.add_argument("--netlist", required=True)
parser.add_argument("--models", nargs="+", required=True, help="the kit's Verilog models of cells, pads and SRAMs")
args = parser.parse_args()
failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


# modules of the kit's models whose specify block has paths or checks, and the
# SRAMs' blocks
specified = set()
sram_blocks = {}
ports = {}
for model in args.models:
    text = Path(model).read_text(errors="replace")
    for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.M | re.S):
        name, body = match.groups()
        block = re.search(r"\bspecify\b(.*?)\bendspecify\b", body, re.S)
        if not block or not re.search(r"=>|\*>|\$\w+\s*\(", block.group(1)):
            continue
        specified.add(name)
        if name.startswith("RM_IHPSG13_"):
            sram_blocks[name] = block.group(1)
            widths = {}
            for declaration in re.finditer(r"^\s*(?:input|output)\s*(?:wire\s*)?(\[(\d+):0\])?\s*(\w+)\s*;", body, re.M):
                widths[declaration.group(3)] = int(declaration.group(2)) + 1 if declaration.group(1) else 0
            ports[name] = widths
if not specified:
    sys.exit("check_annotation: no model with a specify block")


def bits(module, pin):
    width = ports[module].get(pin)
    if width is None:
        sys.exit(f"check_annotation: {module} has no port {pin}")
    return [pin] if width == 0 else [f"{pin}[{index}]" for index in range(width)]


def expected_entries(module):
    """The specify block's paths and checks, one entry a bit, as SDF writes them"""
    entries = Counter()
    block = re.sub(r"//[^\n]*", "", sram_blocks[module])
    for statement in block.split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        match = re.fullmatch(r"\((?:posedge|negedge)? ?(\w+) \*> \((\w+) : \w+\)\) = \(.*\)", statement)
        if match:
            for sink in bits(module, match.group(2)):
                entries[("IOPATH", match.group(1), sink)] += 1
            continue
        match = re.fullmatch(r"\$setuphold\((posedge|negedge) (\w+)(?: &&& (\w+))?, (posedge|negedge) (\w+),.*\)",
                             statement)
        if match:
            clock_edge, clock, condition, data_edge, data = match.groups()
            for pin in bits(module, data):
                for kind in ("SETUP", "HOLD"):
                    entries[(kind, f"{data_edge} {pin}", f"{clock_edge} {clock}", condition or "")] += 1
            continue
        match = re.fullmatch(r"\$width\((posedge|negedge) (\w+),.*\)", statement)
        if match:
            entries[("WIDTH", f"{match.group(1)} {match.group(2)}")] += 1
            continue
        fail(f"{module}: a specify statement that the check cannot read: {statement}")
    return entries


expected = {module: expected_entries(module) for module in sram_blocks}

# the SDF's cells and the SRAMs' entries
sdf_cells = Counter()
sdf_entries = {}
cell = instance = None
for line in Path(args.sdf).read_text().splitlines():
    stripped = line.strip()
    match = re.fullmatch(r'\(CELLTYPE "(\w+)"\)', stripped)
    if match:
        cell = match.group(1)
        continue
    match = re.fullmatch(r"\(INSTANCE ?(.*)\)", stripped)
    if match:
        instance = match.group(1).replace("\\", "")
        if instance:
            sdf_cells[(instance, cell)] += 1
            if cell in sram_blocks:
                sdf_entries[instance] = (cell, Counter())
        continue
    if instance not in sdf_entries:
        continue
    entries = sdf_entries[instance][1]
    match = re.fullmatch(r"\(IOPATH (\w+) (\S+) .*\)", stripped)
    if match:
        entries[("IOPATH", match.group(1), match.group(2))] += 1
        continue
    match = re.fullmatch(r"\((SETUP|HOLD) \((posedge|negedge) (\S+)\) (?:\(COND (\w+) \((posedge|negedge) (\w+)\)\)|"
                         r"\((posedge|negedge) (\w+)\)) \(.*\)\)", stripped)
    if match:
        kind, data_edge, data, condition, clock_edge, clock, plain_edge, plain_clock = match.groups()
        entries[(kind, f"{data_edge} {data}", f"{clock_edge or plain_edge} {clock or plain_clock}",
                 condition or "")] += 1
        continue
    match = re.fullmatch(r"\(WIDTH \((posedge|negedge) (\w+)\) .*\)", stripped)
    if match:
        entries[("WIDTH", f"{match.group(1)} {match.group(2)}")] += 1
        continue
    if stripped.startswith("(") and not stripped.startswith(("(DELAY", "(ABSOLUTE", "(TIMINGCHECK", "(CELL")):
        fail(f"{instance}: an SDF line that the check cannot read: {stripped}")

# every instance of a cell with a specify block is in the SDF once, and no other
netlist = Path(args.netlist).read_text()
instances = {}
for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", netlist, re.M):
    if match.group(1) in ("module", "input", "output", "wire", "inout", "assign"):
        continue
    instances[match.group(2).lstrip("\\")] = match.group(1)
timed = {name: cell for name, cell in instances.items() if cell in specified}
missing = [name for name in timed if sdf_cells[(name, timed[name])] != 1]
extra = [name for name, cell in sdf_cells if instances.get(name) != cell]
if missing:
    fail(f"{len(missing)} timed instances of the netlist are not in the SDF once, such as {missing[:3]}")
if extra:
    fail(f"{len(extra)} SDF instances are not in the netlist as that cell, such as {extra[:3]}")
print(f"instances: {len(timed)} of the netlist's {len(instances)} have timing in their models; "
      f"{len(timed) - len(missing)} are in the SDF")

# each SRAM's entries against its model's specify block
srams = [name for name, cell in timed.items() if cell in sram_blocks]
for name in sorted(srams):
    cell, entries = sdf_entries.get(name, (timed[name], Counter()))
    want = expected[cell]
    if entries != want:
        short = want - entries
        more = entries - want
        fail(f"{name}: {sum(short.values())} entries of the model's specify block are missing or differ "
             f"(such as {list(short)[:2]}), {sum(more.values())} are not in it (such as {list(more)[:2]})")
paths = {cell: sum(1 for key in want if key[0] == "IOPATH") for cell, want in expected.items()}
checks = {cell: sum(count for key, count in want.items() if key[0] != "IOPATH") for cell, want in expected.items()}
print(f"srams: {len(srams)} instances; per model " +
      ", ".join(f"{cell} {paths[cell]} paths and {checks[cell]} checks" for cell in sorted(expected)))

# the simulator's summary of the annotation
summary_path = Path(args.annotation)
try:
    found = json.loads(summary_path.read_text()) if summary_path.is_file() else None
except json.JSONDecodeError:
    found = None
if not isinstance(found, dict):
    fail(f"no annotation summary in {args.annotation}")
else:
    for key in ("cells", "paths", "interconnects", "checks", "skipped", "parse_errors", "coverage", "warnings"):
        if key not in found:
            fail(f"the annotation summary has no {key} section")
    found.setdefault("warnings", [])
    to_ports = [re.findall(r"(\d+\.\d+)", match.group(1)) for match in
                (re.fullmatch(r"\s*\(INTERCONNECT \S+\.\w+ [^.\s]+ (.*)\)\s*", line)
                 for line in Path(args.sdf).read_text().splitlines()) if match]
    ports_out = len(to_ports)
    port_wire = max((float(value) for values in to_ports for value in values), default=0.0)
    if "cells" in found:
        cells = found["cells"]
        if cells["matched"] != cells["total"] or cells["not_found"] or cells["celltype_mismatch"]:
            fail(f"cells: {cells['matched']} of {cells['total']} matched, {cells['not_found']} not found, "
                 f"{cells['celltype_mismatch']} of another cell")
        if cells["total"] != len(sdf_cells) + 1:
            fail(f"the simulator read {cells['total']} SDF cells, the file holds {len(sdf_cells) + 1}")
    for key, label in (("paths", "IOPATH"), ("checks", "TIMINGCHECK")):
        if key in found and found[key]["total"] != found[key]["applied"]:
            fail(f"{label}: {found[key]['applied']} of {found[key]['total']} applied")
    if "interconnects" in found:
        wires = found["interconnects"]
        # The simulator sets no delay on the chip's own output ports, so the
        # interconnects from the output pads to them stay unapplied. They are
        # the package side of the pad pin, a few ps at most.
        if wires["unresolved"] or wires["total"] - wires["applied"] != ports_out or port_wire > 0.005:
            fail(f"INTERCONNECT: {wires['applied']} of {wires['total']} applied, {wires['unresolved']} unresolved, "
                 f"{ports_out} to output ports, the largest {port_wire:.4f} ns")
        else:
            print(f"interconnects: {wires['total'] - wires['applied']} from output pads to the chip's ports left "
                  f"unapplied, the largest {port_wire:.4f} ns")
    for key in ("skipped", "parse_errors"):
        if found.get(key):
            fail(f"{key.replace('parse_errors', 'errors')}: {found[key]}")
    # The coverage is given only when an instance is left partly annotated or
    # a path row at its default.
    coverage = found.get("coverage")
    if coverage:
        fail(f"coverage: {coverage['annotated']} of {coverage['annotatable']} instances fully annotated, "
             f"{coverage['partial']} partial, {coverage['none']} not, {coverage['path_rows_at_default']} path rows "
             f"at default")
    for line in found["warnings"]:
        fail(f"simulator: {line}")
    print(f"simulator: {found.get('cells', {}).get('total', '?')} cells, {found.get('paths', {}).get('total', '?')} "
          f"paths, {found.get('checks', {}).get('total', '?')} checks, "
          f"{found.get('interconnects', {}).get('applied', '?')} interconnects applied")

print(f"check_annotation: {'pass' if not failures else 'FAIL'} ({len(failures)} failures), {args.sdf}")
sys.exit(1 if failures else 0)
