#!/usr/bin/env python3
"""SDF annotation and timing check figures of one timed Poppy run, as JSON"""
import json
import re
import sys
from pathlib import Path

if len(sys.argv) != 3:
    sys.exit("usage: timed_summary.py RUN.log RUN.tchk")
log, report = Path(sys.argv[1]), Path(sys.argv[2])
text = log.read_text() if log.is_file() else ""

lines = re.findall(r"^\[sdf\] .*", text, re.M)
if len(lines) != 1:
    sys.exit(f"timed_summary: {len(lines)} [sdf] lines in {log}, expected one")
line = lines[0]
head = re.match(r"\[sdf\] (\S+) \((\w+), scope (\S+)\): cells (\d+)/(\d+) matched", line)
errors = re.search(r"parse errors (\d+)", line)
if not head or not errors:
    sys.exit(f"timed_summary: cannot read {line}")

# The coverage section appears only when an instance is left partly annotated
# or a path row at its default. Without it every matched cell was annotated whole.
coverage = re.search(r"coverage: (\d+) of (\d+) annotatable instances fully annotated", line)
annotated, annotatable = (int(coverage.group(1)), int(coverage.group(2))) if coverage else (None, None)

# The count is the run's last [tchk] line; the report is tab-separated with a header.
counts = re.findall(r"^\[tchk\] .*?(\d+) violation\(s\)", text, re.M)
if len(counts) != 1 or not report.is_file():
    sys.exit(f"timed_summary: no violation count in {log} or no report {report}")
rows = [row.split("\t") for row in report.read_text().splitlines()[1:] if row.strip()]

print(json.dumps({
    "sdf": head.group(1),
    "corner": head.group(2),
    "scope": head.group(3),
    "cells_matched": int(head.group(4)),
    "cells": int(head.group(5)),
    "parse_errors": int(errors.group(1)),
    "instances_annotated": annotated,
    "instances_annotatable": annotatable,
    "summary": line,
    "violations_counted": int(counts[0]),
    "violations": [{"instance": row[1], "cell": row[2], "check": row[3]} for row in rows],
}))
