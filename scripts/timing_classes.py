#!/usr/bin/env python3
"""Worst slack by path class from a sign-off run's timing folder"""
import argparse
import re
import sys
from pathlib import Path

# First match wins. Each entry: class name, endpoint pattern, startpoint pattern.
CLASSES = [
    ("SRAM read, FIFO", r"u_fifo\.dout_b\[", r"u_fifo\.u_ram/"),
    ("SRAM read, bias maps", r"u_bias\.u_ram\.dout\[", r"u_ram\.u_ram/"),
    ("SRAM read, line buffers", r"u_lb\.dout\[", r"u_lb\.u_ram/"),
    ("mbist into SRAM BIST pins", r"u_ram/[AB]_BIST_", r""),
    ("SRAM inputs", r"u_ram/[AB]_", r""),
    ("out of the SRAMs, other", r"", r"u_ram/"),
    ("CDS accumulate loop", r"\.(signal|baseline)_(sum|count)\[", r"\.(sample|sample_valid|sample_tag|sample_channel|"
     r"(signal|baseline)_(sum|count))"),
    ("lane arithmetic", r"u_lane\.(g_channel\[\d+\]\.)?(overscan_(sum|level|column|seen)|product_(low|middle|high)|"
     r"mean|corrected|difference|baseline_mean)", r""),
    ("ports", r"^[^/]+$", r""),
    ("from ports", r"", r"^[^/]+$"),
]
CHECKS = [
    ("setup", "func", "slow", "max", ("setup", "output setup")),
    ("setup", "bist", "slow", "max", ("setup", "output setup")),
    ("hold", "func", "fast", "min", ("hold", "output hold")),
    ("hold", "bist", "fast", "min", ("hold", "output hold")),
]


def corner_folder(timing, mode, corner):
    matches = sorted((timing / mode).glob(f"{corner}_*"))
    if len(matches) != 1:
        sys.exit(f"timing_classes: no single {corner} corner folder under {timing / mode}")
    return matches[0]


def classify(endpoint, startpoint):
    for name, end_pattern, start_pattern in CLASSES:
        if end_pattern and not re.search(end_pattern, endpoint):
            continue
        if start_pattern and not re.search(start_pattern, startpoint):
            continue
        return name
    return "other"


def read_slacks(path, delay, kinds):
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if not line.startswith("slack"):
            continue
        if fields[0] != "slack" or len(fields) != 7:
            sys.exit(f"timing_classes: {path}:{number}: unparsed slack line")
        if fields[1] != delay or fields[2] not in kinds:
            continue
        try:
            slack = float(fields[4])
        except ValueError:
            sys.exit(f"timing_classes: {path}:{number}: slack is not a number")
        rows.append((slack, fields[5], fields[6]))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=Path, help="sign-off output folder (holds timing/)")
    parser.add_argument("--macros", action="store_true", help="also the worst read slack of each macro")
    args = parser.parse_args()

    timing = args.run / "timing"
    names = [name for name, _, _ in CLASSES] + ["other"]
    table = {name: {} for name in names}
    macros = {}
    for check, mode, corner, delay, kinds in CHECKS:
        path = corner_folder(timing, mode, corner) / "sta.tsv"
        if not path.is_file():
            sys.exit(f"timing_classes: missing {path}")
        rows = read_slacks(path, delay, kinds)
        if not rows:
            sys.exit(f"timing_classes: no {delay} slack in {path}")
        key = f"{check} {mode}"
        for slack, endpoint, startpoint in rows:
            name = classify(endpoint, startpoint)
            worst, count = table[name].get(key, (None, 0))
            table[name][key] = (slack if worst is None else min(worst, slack), count + 1)
            match = re.match(r"(.*u_ram)/[AB]_DOUT", startpoint)
            if match and name.startswith("SRAM read"):
                macro = macros.setdefault(match.group(1), {})
                macro[key] = min(macro.get(key, slack), slack)

    keys = [f"{check} {mode}" for check, mode, _, _, _ in CHECKS]
    print(f"{'class':30} " + " ".join(f"{key:>17}" for key in keys))
    print(f"{'':30} " + " ".join(f"{'ns     ends':>17}" for _ in keys))
    for name in names:
        if not table[name]:
            continue
        cells = []
        for key in keys:
            if key in table[name]:
                worst, count = table[name][key]
                cells.append(f"{worst:8.3f} {count:8d}")
            else:
                cells.append(f"{'-':>8} {0:8d}")
        print(f"{name:30} " + " ".join(cells))
    if args.macros:
        print()
        print(f"{'macro':50} " + " ".join(f"{key:>11}" for key in keys))
        for macro in sorted(macros):
            print(f"{macro:50} " + " ".join(f"{macros[macro].get(key, float('nan')):11.3f}" for key in keys))


if __name__ == "__main__":
    main()
