#!/usr/bin/env python3
"""Annotation of an SDF on the chip netlist: the simulator's summary, the instances and the SRAM entries"""
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--sdf", required=True)
parser.add_argument("--log", required=True, help="log of a simulation that read the SDF")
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
log = Path(args.log).read_text(errors="replace")
summaries = [line for line in log.splitlines() if line.startswith("[sdf] ")]
if len(summaries) != 1:
    fail(f"the log holds {len(summaries)} annotation summaries, not one")
else:
    sections = [section.strip() for section in summaries[0].split(";")]
    patterns = {
        "cells": r"\[sdf\] .*: cells (\d+)/(\d+) matched \((\d+) not found, (\d+) CELLTYPE mismatch\)",
        "iopath": r"IOPATH (\d+) \((\d+) applied\)",
        "interconnect": r"INTERCONNECT/PORT (\d+) \((\d+) applied, (\d+) unresolved\)",
        "timingcheck": r"TIMINGCHECK (\d+) \((\d+) applied\)",
        "empty": r"empty selected delval components (\d+)",
        "clamped": r"negative delays clamped (\d+)",
        "skipped": r"skipped constructs (\d+)",
        "errors": r"parse errors (\d+)",
        "ntc": r"NTC .*",
        "coverage": r"coverage: (\d+) of (\d+) annotatable instances fully annotated "
                    r"\((\d+) partial, (\d+) not, (\d+) path rows at default\)",
    }
    found = {}
    for section in sections:
        keys = [key for key, pattern in patterns.items() if re.fullmatch(pattern, section)]
        if len(keys) != 1:
            fail(f"an annotation summary section that the check cannot read: {section}")
            continue
        found[keys[0]] = re.fullmatch(patterns[keys[0]], section).groups()
    for key in ("cells", "iopath", "interconnect", "timingcheck", "skipped", "errors"):
        if key not in found:
            fail(f"the annotation summary has no {key} section")
    to_ports = [re.findall(r"(\d+\.\d+)", match.group(1)) for match in
                (re.fullmatch(r"\s*\(INTERCONNECT \S+\.\w+ [^.\s]+ (.*)\)\s*", line)
                 for line in Path(args.sdf).read_text().splitlines()) if match]
    ports_out = len(to_ports)
    port_wire = max((float(value) for values in to_ports for value in values), default=0.0)
    if "cells" in found:
        matched, total, not_found, mismatch = map(int, found["cells"])
        if matched != total or not_found or mismatch:
            fail(f"cells: {matched} of {total} matched, {not_found} not found, {mismatch} of another cell")
        if total != len(sdf_cells) + 1:
            fail(f"the simulator read {total} SDF cells, the file holds {len(sdf_cells) + 1}")
    if "iopath" in found and found["iopath"][0] != found["iopath"][1]:
        fail(f"IOPATH: {found['iopath'][1]} of {found['iopath'][0]} applied")
    if "timingcheck" in found and found["timingcheck"][0] != found["timingcheck"][1]:
        fail(f"TIMINGCHECK: {found['timingcheck'][1]} of {found['timingcheck'][0]} applied")
    if "interconnect" in found:
        total, applied, unresolved = map(int, found["interconnect"])
        # The simulator sets no delay on the chip's own output ports, so the
        # interconnects from the output pads to them stay unapplied. They are
        # the package side of the pad pin, a few ps at most.
        if unresolved or total - applied != ports_out or port_wire > 0.005:
            fail(f"INTERCONNECT: {applied} of {total} applied, {unresolved} unresolved, "
                 f"{ports_out} to output ports, the largest {port_wire:.4f} ns")
        else:
            print(f"interconnects: {total - applied} from output pads to the chip's ports left unapplied, "
                  f"the largest {port_wire:.4f} ns")
    for key in ("skipped", "errors"):
        if key in found and int(found[key][0]):
            fail(f"{key}: {found[key][0]}")
    # The simulator prints the coverage only when an instance is left partly
    # annotated or a path row at its default.
    if "coverage" in found:
        full, total, partial, none, default = map(int, found["coverage"])
        fail(f"coverage: {full} of {total} instances fully annotated, {partial} partial, {none} not, "
             f"{default} path rows at default")
    warnings = [line for line in log.splitlines() if "warning" in line.lower() and "sdf" in line.lower()]
    for line in warnings:
        fail(f"simulator: {line}")
    print(f"simulator: {found.get('cells', ('?',))[0]} cells, {found.get('iopath', ('?',))[0]} paths, "
          f"{found.get('timingcheck', ('?',))[0]} checks, {found.get('interconnect', ('?',))[1]} interconnects applied")

print(f"check_annotation: {'pass' if not failures else 'FAIL'} ({len(failures)} failures), {args.sdf}")
sys.exit(1 if failures else 0)
