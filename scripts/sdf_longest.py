#!/usr/bin/env python3
"""Largest annotated delay in an SDF from one pin to a set of pins, over its paths and interconnects"""
import argparse
import fnmatch
import re
import sys
from collections import defaultdict
from pathlib import Path

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("sdf")
parser.add_argument("--corner", required=True, choices=("min", "max"), help="which values of the triples")
parser.add_argument("--from", dest="source", required=True, help="start pin, a port or instance.pin")
parser.add_argument("--to", nargs="+", required=True, help="globs of end pins")
args = parser.parse_args()

edges = defaultdict(list)
instance = None
triple = re.compile(r"\((-?[\d.]*):(-?[\d.]*):(-?[\d.]*)\)")


def delay(text):
    values = []
    for low, _, high in triple.findall(text):
        value = low if args.corner == "min" else high
        if value:
            values.append(float(value))
    return max(values) if values else 0.0


for line in Path(args.sdf).read_text().splitlines():
    stripped = line.strip()
    match = re.fullmatch(r"\(INSTANCE ?(.*)\)", stripped)
    if match:
        instance = match.group(1).replace("\\", "")
        continue
    match = re.fullmatch(r"\(INTERCONNECT (\S+) (\S+) (.*)\)", stripped)
    if match:
        edges[match.group(1).replace("\\", "")].append((match.group(2).replace("\\", ""), delay(match.group(3))))
        continue
    match = re.fullmatch(r"(?:\(COND .*? )?\(IOPATH (\S+) (\S+) ((?:\([^()]*\)\s*)+)\)+", stripped)
    if match and instance:
        edges[f"{instance}.{match.group(1)}"].append((f"{instance}.{match.group(2)}", delay(match.group(3))))

if args.source not in edges:
    sys.exit(f"sdf_longest: no path or interconnect starts at {args.source}")

# longest arrival over the cone, in topological order
order = []
state = {}
stack = [(args.source, iter(edges.get(args.source, ())))]
state[args.source] = 1
while stack:
    node, children = stack[-1]
    for child, _ in children:
        if state.get(child) == 1:
            sys.exit(f"sdf_longest: the paths loop at {child}")
        if child not in state:
            state[child] = 1
            stack.append((child, iter(edges.get(child, ()))))
            break
    else:
        stack.pop()
        state[node] = 2
        order.append(node)
arrival = {args.source: 0.0}
for node in reversed(order):
    if node not in arrival:
        continue
    for child, value in edges.get(node, ()):
        arrival[child] = max(arrival.get(child, float("-inf")), arrival[node] + value)

ends = {node: time for node, time in arrival.items() if any(fnmatch.fnmatchcase(node, glob) for glob in args.to)}
if not ends:
    sys.exit(f"sdf_longest: no pin matching {args.to} is reached from {args.source}")
worst = max(ends, key=ends.get)
print(f"{ends[worst]:.4f} ns from {args.source} to {worst}, {len(ends)} end pins reached")
