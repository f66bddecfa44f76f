#!/usr/bin/env python3
"""Writes a speed grade's design file from design.json, with the core clock's
period and target set to the grade's; everything else is copied unchanged.

    scripts/design_grade.py --period 7.1427 --out design_140.json
    scripts/design_grade.py --period 7.1427 --out design_140.json --check
"""
import argparse
import json
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

parser = argparse.ArgumentParser()
parser.add_argument("--period", type=float, required=True, help="core clock period in ns")
parser.add_argument("--out", type=Path, required=True)
parser.add_argument("--source", type=Path, default=ROOT / "design.json")
parser.add_argument("--check", action="store_true", help="fail if --out differs from what would be written")
args = parser.parse_args()

design = json.loads(args.source.read_text())
core = design["clocks"][0]
if core.get("port") != "clk":
    sys.exit(f"{args.source}: the first clock is {core.get('port')}, not clk")
core["period_ns"] = args.period
core["target_ns"] = args.period
text = json.dumps(design, indent=2) + "\n"

if args.check:
    current = args.out.read_text() if args.out.exists() else None
    if current != text:
        sys.exit(f"{args.out} is not design.json with clk at {args.period} ns: run {Path(sys.argv[0]).name} "
                 f"--period {args.period} --out {args.out}")
    print(f"{args.out}: design.json with clk at {args.period} ns")
else:
    args.out.write_text(text)
