#!/usr/bin/env python3
"""Poppy's SDF summary and timing check report of a timed run, as neutral tables.

    timed_reader.py annotation RUN.log            JSON of the [sdf] summary line
    timed_reader.py violations RUN.report RUN.log  one violation a row, times in ns

A line or section that the reader does not know ends it with exit 1.
"""
import json
import re
import sys
from decimal import Decimal
from pathlib import Path

CHECKS = {"$setup": "SETUP", "$hold": "HOLD", "$recovery": "RECOVERY", "$removal": "REMOVAL",
          "$width": "WIDTH", "$period": "PERIOD", "$skew": "SKEW", "$nochange": "NOCHANGE"}
UNITS = {"fs": Decimal("1e-6"), "ps": Decimal("1e-3"), "ns": Decimal(1)}
HEADER = ["t", "instance", "cell", "check", "t_ref", "t_event", "limit", "short_by"]


def stop(message):
    sys.exit(f"timed_reader: {message}")


def read_log(path):
    if not Path(path).is_file():
        stop(f"no log {path}")
    return Path(path).read_text(errors="replace")


# ---- annotation summary ----
SECTIONS = {
    "cells": (r"\[sdf\] (\S+) \((\w+), scope (\S+)\): cells (\d+)/(\d+) matched \((\d+) not found, "
              r"(\d+) CELLTYPE mismatch\)"),
    "paths": r"IOPATH (\d+) \((\d+) applied\)",
    "interconnects": r"INTERCONNECT/PORT (\d+) \((\d+) applied, (\d+) unresolved\)",
    "checks": r"TIMINGCHECK (\d+) \((\d+) applied\)",
    "empty_values": r"empty selected delval components (\d+)",
    "negative_delays_clamped": r"negative delays clamped (\d+)",
    "skipped": r"skipped constructs (\d+)",
    "parse_errors": r"parse errors (\d+)",
    "negative_checks": (r"NTC \(31\.9\) (\d+) delayed nets shifted on (\d+) instances \(max (\d+) ticks\), "
                        r"(\d+) check offsets \((\d+) looser than their own limit from sharing\), (\d+) infeasible"),
    "coverage": (r"coverage: (\d+) of (\d+) annotatable instances fully annotated \((\d+) partial, (\d+) not, "
                 r"(\d+) path rows at default\)"),
}
FIELDS = {
    "cells": ("sdf", "values", "scope", "matched", "total", "not_found", "celltype_mismatch"),
    "paths": ("total", "applied"),
    "interconnects": ("total", "applied", "unresolved"),
    "checks": ("total", "applied"),
    "negative_checks": ("delayed_nets", "instances", "largest_shift_ticks", "offsets", "looser", "infeasible"),
    "coverage": ("annotated", "annotatable", "partial", "none", "path_rows_at_default"),
}
REQUIRED = ("cells", "paths", "interconnects", "checks", "skipped", "parse_errors")


def annotation(log_path):
    log = read_log(log_path)
    lines = [line for line in log.splitlines() if line.startswith("[sdf] ")]
    if len(lines) != 1:
        stop(f"{len(lines)} annotation summaries in {log_path}, not one")
    found = {}
    for section in (part.strip() for part in lines[0].split(";")):
        keys = [key for key, pattern in SECTIONS.items() if re.fullmatch(pattern, section)]
        if len(keys) != 1:
            stop(f"an annotation summary section that the reader does not know: {section}")
        values = re.fullmatch(SECTIONS[keys[0]], section).groups()
        names = FIELDS.get(keys[0])
        if names:
            found[keys[0]] = {name: value if not value.isdigit() else int(value) for name, value in zip(names, values)}
        else:
            found[keys[0]] = int(values[0])
    missing = [key for key in REQUIRED if key not in found]
    if missing:
        stop(f"the annotation summary in {log_path} has no {', '.join(missing)} section")
    # The coverage section is printed only when an instance is left partly
    # annotated or a path row at its default.
    found.setdefault("coverage", None)
    found["warnings"] = [line for line in log.splitlines() if "warning" in line.lower() and "sdf" in line.lower()]
    return found


# ---- violations ----
def violations(report_path, log_path):
    log = read_log(log_path)
    counts = re.findall(r"^\[tchk\] timing checks \(report-only, unit (\d+)(fs|ps|ns)\): (\d+) violation\(s\) "
                        r"on (\d+) instance\(s\)$", log, re.M)
    if len(counts) != 1:
        stop(f"{len(counts)} timing check counts in {log_path}, not one")
    tick = int(counts[0][0]) * UNITS[counts[0][1]]
    if not Path(report_path).is_file():
        stop(f"no timing check report {report_path}")
    lines = Path(report_path).read_text().splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        stop(f"{report_path} does not start with the report's header")
    rows = ["time_ns\tinstance\tcell\tcheck\treference_ns\tevent_ns\tlimit_ns\tshort_ns"]
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != len(HEADER) or fields[3] not in CHECKS or not all(
                re.fullmatch(r"-?\d+", fields[index]) for index in (0, 4, 5, 6, 7)):
            stop(f"unparsed report line: {line}")
        time, instance, cell, check, reference, event, limit, short = fields
        rows.append("\t".join([str(int(time) * tick), instance, cell, CHECKS[check]]
                              + [str(int(value) * tick) for value in (reference, event, limit, short)]))
    if len(rows) - 1 != int(counts[0][2]):
        stop(f"{report_path} holds {len(rows) - 1} violations, the log counts {counts[0][2]}")
    return "\n".join(rows) + "\n"


if len(sys.argv) == 3 and sys.argv[1] == "annotation":
    print(json.dumps(annotation(sys.argv[2]), indent=1))
elif len(sys.argv) == 4 and sys.argv[1] == "violations":
    sys.stdout.write(violations(sys.argv[2], sys.argv[3]))
else:
    stop("usage: timed_reader.py annotation LOG | violations REPORT LOG")
