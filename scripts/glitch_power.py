#!/usr/bin/env python3
"""Flood power by group from the zero-delay and the timed activity, and the grid figures of both"""
import argparse
import json
import sys
from collections import defaultdict
from pathlib import Path

from power_groups import GROUPS, InputError, Library, Netlist, clock_network, group_of, read_instances

NETS = ("VDD", "VSS")


def group_powers(folder, netlist, library, clock_cells):
    rows = read_instances(folder / "instances.tsv")
    power = defaultdict(float)
    for name, (cell, *_, total) in rows.items():
        power[group_of(name, cell, library, clock_cells)] += total
    # Pad-ring cells without a Liberty view get no power in the check. Every other cell must have one.
    missing = [name for name, (cell, _) in netlist.instances.items()
               if name not in rows and (cell in library.cells and not library.cells[cell]["pad"])]
    if missing:
        raise InputError(f"{len(missing)} instances have no power in {folder}, first {missing[0]}")
    return power


def grid_figures(folder, density_lines):
    """Worst drop of each rail and worst share of the DC limit of each net, at the check's scale"""
    path = folder / "ir.tsv"
    if not path.is_file():
        raise InputError(f"no {path}")
    lines = path.read_text().splitlines()
    header = lines[0].split("\t")
    figures = {"verdict": "pass"}
    for line in lines[1:]:
        row = dict(zip(header, line.split("\t")))
        figures[f"drop {row['net']}"] = float(row["drop_scaled_mv"])
        if row["verdict"] != "pass":
            figures["verdict"] = "FAIL"
    for net in NETS:
        shares = []
        for words in density_lines:
            if words[:2] == [folder.name, net] and words[2] in ("pass", "FAIL"):
                shares.append(float(words[words.index("of") - 1].rstrip("%")))
                if words[2] == "FAIL":
                    figures["verdict"] = "FAIL"
        if not shares:
            raise InputError(f"no current density of {net} for {folder.name} in the density report")
        figures[f"density {net}"] = max(shares)
    if any(f"drop {net}" not in figures for net in NETS):
        raise InputError(f"{path} lacks a rail")
    return figures


def activity_record(folder):
    path = folder / "activity.json"
    if not path.is_file():
        raise InputError(f"no {path}")
    return json.loads(path.read_text())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="final.v of the layout")
    parser.add_argument("--lib", action="append", required=True, help="fast-corner Liberty, every cell and macro")
    parser.add_argument("--grade", required=True, help="speed grade in MHz, for the table")
    parser.add_argument("--zero-delay", required=True, type=Path, help="the grid check's folder of the flood")
    parser.add_argument("--timed", required=True, type=Path, help="the grid check's folder of the timed flood")
    parser.add_argument("--activity", required=True, type=Path, help="folder of the grade's activity runs")
    parser.add_argument("--density", required=True, type=Path, help="density report of the grade")
    parser.add_argument("--out", required=True, type=Path, help="table of both activities by group")
    args = parser.parse_args()

    zero_run = activity_record(args.activity / "flood")
    timed_run = activity_record(args.activity / "flood_timed")
    for key in ("from_ns", "to_ns", "plusargs", "netlist_sha256", "period_ns"):
        if zero_run[key] != timed_run[key]:
            raise InputError(f"the timed flood has {key} {timed_run[key]}, the zero-delay flood {zero_run[key]}")
    if "timed" not in timed_run:
        raise InputError(f"{args.activity / 'flood_timed'} holds no timed run")

    library = Library(args.lib)
    netlist = Netlist(args.netlist, library)
    clock_cells = clock_network(netlist)
    zero = group_powers(args.zero_delay, netlist, library, clock_cells)
    timed = group_powers(args.timed, netlist, library, clock_cells)

    if not args.density.is_file():
        raise InputError(f"no density report {args.density}")
    density_lines = [line.split() for line in args.density.read_text().splitlines()]
    zero_grid = grid_figures(args.zero_delay, density_lines)
    timed_grid = grid_figures(args.timed, density_lines)

    rows = [(group, 1e3 * zero[group], 1e3 * timed[group]) for group in GROUPS]
    core = [group for group in GROUPS if group != "pads"]
    rows.append(("core", sum(row[1] for row in rows if row[0] in core), sum(row[2] for row in rows if row[0] in core)))
    rows.append(("total", sum(row[1] for row in rows[:len(GROUPS)]), sum(row[2] for row in rows[:len(GROUPS)])))

    with open(args.out, "w") as table:
        table.write("grade_mhz\tfigure\tzero_delay\ttimed\tdifference\tdifference_pct\n")
        for name, before, after in rows:
            table.write(f"{args.grade}\t{name.replace(' ', '_')}_mw\t{before:.3f}\t{after:.3f}\t{after - before:.3f}\t"
                        f"{100 * (after - before) / before if before else 0.0:.2f}\n")
        for key in [f"drop {net}" for net in NETS] + [f"density {net}" for net in NETS]:
            before, after = zero_grid[key], timed_grid[key]
            unit = "mv" if key.startswith("drop") else "pct_of_limit"
            table.write(f"{args.grade}\t{key.replace(' ', '_')}_{unit}\t{before:.3f}\t{after:.3f}\t{after - before:.3f}\t"
                        f"{100 * (after - before) / before if before else 0.0:.2f}\n")

    timing = timed_run["timed"]
    print(f"\nflood power by group, {args.grade} MHz, fast corner, zero-delay against timed activity (mW)")
    print(f"  {'group':14} {'zero-delay':>10} {'timed':>8} {'difference':>16}")
    for name, before, after in rows:
        print(f"  {name:14} {before:10.3f} {after:8.3f} {after - before:+9.3f} {100 * (after - before) / before if before else 0.0:+6.1f}%")
    print(f"flood grid {args.grade} MHz at the check's scale: "
          + ", ".join(f"{key} {zero_grid[key]:.2f} / {timed_grid[key]:.2f}{' mV' if key.startswith('drop') else '%'}"
                      for key in [f"drop {net}" for net in NETS] + [f"density {net}" for net in NETS])
          + " (zero-delay / timed)")
    larger = {key: max(zero_grid[key], timed_grid[key]) for key in zero_grid if key != "verdict"}
    verdict = "pass" if zero_grid["verdict"] == timed_grid["verdict"] == "pass" else "FAIL"
    print(f"flood grid {args.grade} MHz, the larger of both: drop VDD {larger['drop VDD']:.2f} mV, "
          f"VSS {larger['drop VSS']:.2f} mV, density {max(larger['density VDD'], larger['density VSS']):.1f}% of the "
          f"DC limit, {verdict} (zero-delay {zero_grid['verdict']}, timed {timed_grid['verdict']})")
    print(f"flood timed {args.grade} MHz: SDF {timing['sdf']} ({timing['sdf_corner']}), "
          f"{timing['violations']} timing check violations reported, not judged here, "
          f"{len(timing['bench_failures'])} BENCH FAIL lines before the window's end")
    return 0 if verdict == "pass" else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except InputError as error:
        sys.exit(f"glitch_power: {error}")
