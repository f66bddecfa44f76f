#!/usr/bin/env python3
"""Power and current by supply (core VDD, pad IOVDD) for the flood and BIST of each speed grade"""
import argparse
import hashlib
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

from activity_sram import liberty_groups
from power_groups import InputError, interpolate, read_instances

PERIOD_TOLERANCE = 0.005
EVENT_AND_CCD = re.compile(r"u_pads\.u_pad_(evt|ccd)_")


def table_energy(table, slew, load):
    """A rise or fall table at the slew and load, both held to the table's range"""
    attributes = table[2]
    if "index_1" not in attributes:
        raise InputError(f"table {table[0]} has no index of its own")
    values = [[float(value) for value in row.split(",")]
              for row in re.split(r'"\s*,\s*"', attributes["values"].replace("\\", ""))]
    index_1 = [float(value) for value in attributes["index_1"].strip('"').split(",")]
    if "index_2" in attributes:
        index_2 = [float(value) for value in attributes["index_2"].strip('"').split(",")]
        column = [interpolate(index_2, row, min(max(load, index_2[0]), index_2[-1])) for row in values]
    else:
        column = values[0]
    if len(index_1) == 1:
        return column[0]
    return interpolate(index_1, column, min(max(slew, index_1[0]), index_1[-1]))


class PadLibrary:
    """Supply of every pad cell's switching, internal and leakage power"""

    def __init__(self, path, slew, load):
        text = Path(path).read_text()
        self.voltages = {name: float(value) for name, value in
                         re.findall(r"voltage_map\s*\(\s*(\w+)\s*,\s*([0-9.eE+-]+)\s*\)", text)}
        self.cells = {}
        self.used = set()
        self.slew = slew
        self.load = load
        for library in liberty_groups(text)[3]:
            for cell in library[3]:
                if cell[0] == "cell" and cell[2].get("pad_cell") == "true":
                    self.cells[cell[1]] = cell

    def supply(self, cell, pg_pin):
        for group in cell[3]:
            if group[0] == "pg_pin" and group[1] == pg_pin:
                return group[2]["voltage_name"]
        raise InputError(f"{cell[1]} has no supply pin {pg_pin}")

    def shares(self, name):
        """Share of each supply in the switching, internal and leakage power of the cell"""
        if name not in self.cells:
            raise InputError(f"no pad cell {name} in the Liberty")
        self.used.add(name)
        cell = self.cells[name]
        pins = [group for group in cell[3] if group[0] == "pin"]
        if any(pin[2].get("direction") == "inout" for pin in pins):
            raise InputError(f"{name} has an inout pin, whose switching cannot be given to one supply")

        outputs = {self.supply(cell, pin[2]["related_power_pin"]) for pin in pins
                   if pin[2].get("direction") == "output"}
        if len(outputs) > 1:
            raise InputError(f"the outputs of {name} switch on {sorted(outputs)}")
        switching = {outputs.pop(): 1.0} if outputs else {}

        # The instance powers hold no split by supply, so the internal power is
        # split as the tables split it at one slew and load.
        energy = defaultdict(float)
        for pin in pins:
            load = self.load if pin[2].get("is_pad") == "true" else 0.0
            for power in pin[3]:
                if power[0] != "internal_power":
                    continue
                pg_pin = power[2].get("related_pg_pin", pin[2].get("related_power_pin"))
                for table in power[3]:
                    if table[0] in ("rise_power", "fall_power", "power"):
                        energy[self.supply(cell, pg_pin)] += table_energy(table, self.slew, load)
        internal = normalised(energy, name, "internal")

        leakage = defaultdict(float)
        for group in cell[3]:
            if group[0] == "leakage_power" and "when" not in group[2]:
                leakage[self.supply(cell, group[2]["related_pg_pin"])] += float(group[2]["value"])
        return switching, internal, normalised(leakage, name, "leakage")


def normalised(values, cell, kind):
    """Shares of the supplies; none where the Liberty gives the cell no such power"""
    if not values:
        return {}
    if sum(values.values()) <= 0:
        raise InputError(f"{cell}: no positive {kind} power in the Liberty to split")
    shares = {supply: max(value, 0.0) for supply, value in values.items()}
    scale = sum(shares.values())
    return {supply: value / scale for supply, value in shares.items()}


def sha256(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


def by_supply(rows, library):
    """Core and pad power by supply, in W, from rows of instance powers"""
    power = defaultdict(float)
    for name, (cell, internal, switching, leakage, total) in rows.items():
        if not cell.startswith("sg13g2_IOPad"):
            power["core", "vdd"] += total
            continue
        if total == 0.0:
            continue
        split = library.shares(cell)
        for kind, part, value in zip(("switching", "internal", "leakage"), split, (switching, internal, leakage)):
            if value and not part:
                raise InputError(f"{name} ({cell}) has {kind} power, which its Liberty gives to no supply")
            for supply, share in part.items():
                power["pads", supply] += share * value
        if EVENT_AND_CCD.match(name):
            power["event and CCD pads", "all"] += total
    return power


def check_row(directory, workload):
    """Core power of the own check (cells and counted SRAMs) and its pad rows"""
    folder = Path(directory) / workload
    for name in ("power.tsv", "pads.tsv"):
        if not (folder / name).is_file():
            raise InputError(f"no {name} in {folder}: run make check-power-grid")
    table = [line.split("\t") for line in (folder / "power.tsv").read_text().splitlines()]
    row = dict(zip(table[0], table[1]))
    extra = dict(line for line in table[2:] if len(line) == 2)
    if "clk_period_ns" not in extra:
        raise InputError(f"{folder}/power.tsv gives no clock period")
    pads = read_instances(folder / "pads.tsv")
    return float(row["total_mw"]) * 1e-3, float(extra["clk_period_ns"]), pads


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", required=True, help="the pad cells' Liberty at the fast corner that sign-off reads")
    parser.add_argument("--def", dest="def_file", required=True, help="the layout that every run must be of")
    parser.add_argument("--grade", nargs=4, action="append", required=True,
                        metavar=("MHZ", "DESIGN", "SIGNOFF_POWER", "CHECK"),
                        help="a speed grade: its design file, sign-off's power folder and the check's folder")
    parser.add_argument("--slew", type=float, default=0.1, help="input slew in ns for the split of internal power")
    parser.add_argument("--pad-load", type=float, default=10.0, help="board load on the bond pad pins, pF")
    parser.add_argument("--out", required=True, help="table to write")
    args = parser.parse_args()

    library = PadLibrary(args.lib, args.slew, args.pad_load)
    vdd, iovdd = library.voltages["vdd"], library.voltages["iovdd"]
    def_sha = sha256(args.def_file)
    rows_out = []
    for grade, design_file, signoff_dir, check_dir in args.grade:
        design = json.loads(Path(design_file).read_text())
        period = design["clocks"][0]["period_ns"]
        report_file = Path(signoff_dir).parent / "report.json"
        if not report_file.is_file():
            raise InputError(f"no {report_file} beside sign-off's power folder")
        report = json.loads(report_file.read_text())
        inputs = set(report["inputs"].values())
        if def_sha not in inputs:
            raise InputError(f"sign-off's run in {report_file.parent} was not of {args.def_file}")
        if sha256(design_file) not in inputs:
            raise InputError(f"sign-off's run in {report_file.parent} was not of {design_file}")
        if report["checks"].get("power", {}).get("status") != "pass":
            raise InputError(f"sign-off's power check in {report_file.parent} did not pass")
        run = (Path(check_dir) / "run.txt").read_text() if (Path(check_dir) / "run.txt").is_file() else ""
        if def_sha[:16] not in run:
            raise InputError(f"the check in {check_dir} names no run of {args.def_file}: {run.strip()!r}")

        sources = [("flood", "sign-off", by_supply(read_instances(Path(signoff_dir) / "instances.tsv"), library))]
        for workload in ("flood", "bist"):
            core, check_period, pads = check_row(check_dir, workload)
            if abs(check_period - period) > PERIOD_TOLERANCE * period:
                raise InputError(f"the check's {workload} in {check_dir} ran clk at {check_period} ns, "
                                 f"{design_file} at {period} ns")
            power = by_supply(pads, library)
            power["core", "vdd"] += core
            sources.append((workload, "own check", power))

        for workload, source, power in sources:
            core_vdd = power["core", "vdd"] + power["pads", "vdd"]
            pad_iovdd = power["pads", "iovdd"]
            rows_out.append((workload, grade, source, power["core", "vdd"], power["pads", "vdd"], core_vdd,
                             core_vdd / vdd, pad_iovdd, pad_iovdd / iovdd, core_vdd + pad_iovdd,
                             power["event and CCD pads", "all"]))

    with open(args.out, "w") as table:
        table.write("workload\tgrade_mhz\tsource\tcore_mw\tpads_vdd_mw\tvdd_mw\tvdd_ma\tiovdd_mw\tiovdd_ma\t"
                    "total_mw\tevent_ccd_pads_mw\n")
        for row in rows_out:
            table.write("\t".join(row[:3]) + "".join(f"\t{1e3 * value:.3f}" for value in row[3:]) + "\n")
    print(f"Power by supply at the fast corner, VDD {vdd} V, IOVDD {iovdd} V "
          f"(pad internal power split at {args.slew} ns and {args.pad_load} pF)")
    print(f"{'workload':8} {'MHz':>4} {'source':9} {'core mW':>8} {'VDD mW':>8} {'VDD mA':>7} "
          f"{'IOVDD mW':>9} {'IOVDD mA':>9} {'total mW':>9} {'evt+ccd mW':>10}")
    for workload, grade, source, core, _, core_vdd, core_ma, pad, pad_ma, total, event in rows_out:
        print(f"{workload:8} {grade:>4} {source:9} {1e3 * core:8.2f} {1e3 * core_vdd:8.2f} {1e3 * core_ma:7.2f} "
              f"{1e3 * pad:9.2f} {1e3 * pad_ma:9.2f} {1e3 * total:9.2f} {1e3 * event:10.2f}")
    for cell in sorted(library.used):
        switching, internal, leakage = library.shares(cell)
        parts = [", ".join(f"{supply} {100 * share:.1f}%" for supply, share in sorted(part.items())) or "none"
                 for part in (switching, internal, leakage)]
        print(f"{cell}: switching {parts[0]}; internal {parts[1]}; leakage {parts[2]}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except InputError as error:
        sys.exit(f"power_supplies: {error}")
