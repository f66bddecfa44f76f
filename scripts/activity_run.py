#!/usr/bin/env python3
"""Switching activity of one workload from a netlist simulation of the chip"""
import argparse
import hashlib
import json
import re
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHAINS = 8
# The bench's 1 ps precision rounds the half period (4.34775 to 4.348 ns at
# 115 MHz), so the simulated clock may sit a little off the grade's.
PERIOD_TOLERANCE = 0.005

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--workload", required=True, choices=("flood", "shift", "bist", "flood_timed"))
parser.add_argument("--netlist", default="build/layout/final.v")
parser.add_argument("--chains", default="build/layout/scan_chains.txt")
parser.add_argument("--out", default="build/power/activity")
parser.add_argument("--design", default="design.json",
                    help="design file of the speed grade, whose core clock the flood and BIST runs take")
parser.add_argument("--dump", required=True,
                    help="simulator options that write the activity, with @FILE@ and @FROM@ (in ticks)")
parser.add_argument("--tick-fs", type=float, required=True, help="simulator time step in fs")
parser.add_argument("--window-of", help="activity.json of the zero-delay flood, whose window the timed flood takes")
parser.add_argument("--timed-summary",
                    help="command that reads a timed run's log and timing check report and prints their figures as JSON")
parser.add_argument("simulator", nargs=argparse.REMAINDER,
                    help="simulator command after --, with @TOP@, @FILES@ and, for a timed run, @TCHK@")
args = parser.parse_args()
simulator = args.simulator[1:] if args.simulator[:1] == ["--"] else args.simulator
if not simulator:
    sys.exit("activity_run: no simulator command after --")

netlist = Path(args.netlist).resolve()
if not netlist.is_file():
    sys.exit(f"activity_run: no netlist {netlist}")
design_file = (ROOT / args.design).resolve()
if not design_file.is_file():
    sys.exit(f"activity_run: no design file {design_file}")
design = json.loads(design_file.read_text())
if design["clocks"][0]["port"] != "clk":
    sys.exit(f"activity_run: the first clock of {design_file} is not clk")
out = Path(args.out).resolve() / args.workload
out.mkdir(parents=True, exist_ok=True)
monitor = ROOT / "tests/activity/sram_access.sv"


def run(name, top, files, plusargs, window=None, stop=False):
    """One simulation; with a window the activity is written from its start"""
    file_list = out / f"{name}.f"
    file_list.write_text("".join(f"{path}\n" for path in files))
    command = [word.replace("@TOP@", top).replace("@FILES@", str(file_list)).replace("@TCHK@", str(out / f"{name}.tchk"))
               for word in simulator]
    saif = None
    if window:
        saif = out / f"{name}.saif"
        saif.unlink(missing_ok=True)
        ticks = round(window[0] * 1e6 / args.tick_fs)
        command += [word.replace("@FILE@", str(saif)).replace("@FROM@", str(ticks))
                    for word in shlex.split(args.dump)]
        plusargs = plusargs + [f"+activity_from_ns={window[0]:.3f}", f"+activity_to_ns={window[1]:.3f}"]
        if stop:
            plusargs.append("+activity_stop")
    log = out / f"{name}.log"
    (out / f"{name}.cmd").write_text(shlex.join(command + plusargs) + "\n")
    start = time.time()
    with open(log, "w") as stream:
        result = subprocess.run(command + plusargs, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT)
    text = log.read_text()
    print(f"activity_run: {args.workload} {name}, exit {result.returncode}, {time.time() - start:.0f} s, log {log}")
    if result.returncode != 0:
        sys.exit(f"activity_run: the simulation failed, see {log}")
    return text, saif


def saif_totals(saif, window, scope):
    """Checks the file's span against the window and sums the toggles under the scope"""
    text = saif.read_text()
    unit = re.search(r"\(TIMESCALE\s+([0-9.]+)\s*(fs|ps|ns)\)", text)
    duration = re.search(r"\(DURATION\s+([0-9.]+)\)", text)
    if not unit or not duration:
        sys.exit(f"activity_run: {saif} has no TIMESCALE or DURATION")
    scale = float(unit.group(1)) * {"fs": 1e-6, "ps": 1e-3, "ns": 1.0}[unit.group(2)]
    span = float(duration.group(1)) * scale
    if abs(span - (window[1] - window[0])) > 0.01:
        sys.exit(f"activity_run: {saif} spans {span:.3f} ns, the window {window[1] - window[0]:.3f} ns")
    inside = text.split(f"(INSTANCE {scope.split('/')[-1]}\n", 1)
    if len(inside) != 2:
        sys.exit(f"activity_run: no instance {scope} in {saif}")
    toggles = [int(value) for value in re.findall(r"\(TC (\d+)\)", inside[1])]
    return len(toggles), sum(toggles)


def clock_period(saif, top):
    """Mean period of the bench's clk over the file, from its toggle count"""
    text = saif.read_text()
    unit = re.search(r"\(TIMESCALE\s+([0-9.]+)\s*(fs|ps|ns)\)", text)
    scale = float(unit.group(1)) * {"fs": 1e-6, "ps": 1e-3, "ns": 1.0}[unit.group(2)]
    section = text.split(f"(INSTANCE {top}\n", 1)[-1].split("(INSTANCE", 1)[0]
    match = re.search(r"^\(clk \(T0 (\d+)\) \(T1 (\d+)\) \(TX \d+\) \(TC (\d+)\)\)", section, re.M)
    if not match or int(match.group(3)) == 0:
        sys.exit(f"activity_run: no toggling clk in {top} of {saif}")
    span = (int(match.group(1)) + int(match.group(2))) * scale
    return 2 * span / int(match.group(3))


def sram_counts(text, scope_prefix):
    rows = []
    pattern = re.compile(r"^ACTIVITY sram (\S+) port (\w) pins (\w+) men (\d) wen (\d) ren (\d) cycles (\d+)", re.M)
    for path, port, pins, men, wen, ren, cycles in pattern.findall(text):
        instance = path.replace("\\", "")
        if not instance.startswith(scope_prefix):
            sys.exit(f"activity_run: SRAM counter {path} lies outside {scope_prefix}")
        instance = instance[len(scope_prefix):].rsplit(".", 1)[0]
        rows.append((instance, port, pins, men, wen, ren, cycles))
    unknown = re.findall(r"^ACTIVITY sram (\S+) port (\w) unknown (\d+)", text, re.M)
    return rows, unknown


def pin_saif(saif, netlist_path, scope, target):
    """The simulation's net activity given to every cell pin on the net

    The simulator writes the nets of the flat netlist, while the power analysis
    reads activity by pin, instance by instance, so each net's record is copied
    to the pins that the netlist connects to it.
    """
    text = saif.read_text()
    head = text.split("(INSTANCE", 1)[0]
    scope_names = scope.split("/")
    section = text.split(f"(INSTANCE {scope_names[-1]}\n", 1)[1]
    records = {}
    for name, record in re.findall(r"^\((\S+) (\(T0 \d+\) \(T1 \d+\) \(TX \d+\) \(TC \d+\))\)", section, re.M):
        records[name.replace("\\", "")] = record
    cells = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
    connection = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]*)\s*\)")
    lines = [head.rstrip("\n")] + [f"(INSTANCE {name}" for name in scope_names]
    pins = found = 0
    for _, instance, body in cells.findall(netlist_path.read_text()):
        entries = []
        for pin, net in connection.findall(body):
            if not net or "'" in net:
                continue
            pins += 1
            record = records.get(net.lstrip("\\"))
            if record:
                found += 1
                entries.append(f"({pin} {record})")
        # The analysis finds an instance by its plain name and fails on an escaped
        # dot, so names go in as they are. A '/' or a parenthesis it cannot take.
        name = instance.lstrip("\\")
        if re.search(r"[/()\s]", name):
            sys.exit(f"activity_run: instance {name} cannot be named in SAIF")
        if entries:
            lines += [f"(INSTANCE {name}", "(NET", *entries, ")", ")"]
    lines += [")"] * len(scope_names) + [")"]
    target.write_text("\n".join(lines) + "\n")
    return pins, found


def chain_lengths():
    lengths = [0] * CHAINS
    for line in Path(args.chains).read_text().splitlines():
        chain, _ = line.split()
        if not 0 <= int(chain) < CHAINS:
            sys.exit(f"activity_run: {args.chains} lists chain {chain}, expected 0 to {CHAINS - 1}")
        lengths[int(chain)] += 1
    if min(lengths) == 0:
        sys.exit(f"activity_run: {args.chains} leaves a chain empty")
    return lengths


def bench_plusargs(test):
    for entry in design["bench"]["plusargs"]:
        words = entry.split()
        if words[0] == f"+test={test}":
            return words + [f"+period_ns={design['clocks'][0]['period_ns']}"]
    sys.exit(f"activity_run: design.json runs no +test={test}")


def figure(text, name):
    match = re.search(rf"^FIGURE {name} ([0-9.eE+-]+)", text, re.M)
    if not match:
        sys.exit(f"activity_run: the run printed no FIGURE {name}")
    return float(match.group(1))


def passed(text, word):
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith(("- ", "ACTIVITY "))]
    return bool(lines) and lines[-1].strip() == f"{word} PASS" and f"{word} FAIL" not in text


def scope_net_toggles(saif, scope):
    """Toggles of the scope's own nets, without those inside the macro models"""
    section = saif.read_text().split(f"(INSTANCE {scope.split('/')[-1]}\n", 1)[1].split("(INSTANCE", 1)[0]
    return sum(int(value) for value in re.findall(r"\(TC (\d+)\)", section))


def accesses(counts):
    """Enabled clock edges of each SRAM port in an sram_counts.tsv"""
    found = {}
    for line in counts.read_text().splitlines()[1:]:
        instance, port, _, men, wen, ren, cycles = line.split("\t")
        if men == "1" and "1" in (wen, ren):
            found[instance, port] = found.get((instance, port), 0) + int(cycles)
    return found


def timing_summary(log, top, report):
    """Annotation and timing-check figures of a timed run, which must have taken its SDF whole"""
    if not args.timed_summary:
        sys.exit("activity_run: the timed flood needs --timed-summary")
    result = subprocess.run(shlex.split(args.timed_summary) + [str(log), str(report)], cwd=ROOT,
                            capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"activity_run: no timing summary of {log}: {result.stderr.strip() or result.stdout.strip()}")
    summary = json.loads(result.stdout)
    if summary["scope"] != f"{top}.dut" or summary["cells_matched"] != summary["cells"] or summary["parse_errors"]:
        sys.exit(f"activity_run: the SDF was not taken whole: {summary['summary']}")
    if len(summary["violations"]) != summary["violations_counted"]:
        sys.exit(f"activity_run: {report} holds {len(summary['violations'])} violations, "
                 f"the run counted {summary['violations_counted']}")
    checks = {}
    for row in summary["violations"]:
        key = f"{row['cell']} {row['check']}"
        checks[key] = checks.get(key, 0) + 1
    print(f"activity_run: flood_timed {summary['summary']}")
    print(f"activity_run: flood_timed {len(summary['violations'])} timing check violations, reported only, "
          f"in {report}: " + (", ".join(f"{name} {count}" for name, count in sorted(checks.items())) or "none"))
    return {
        "sdf": summary["sdf"],
        "sdf_corner": summary["corner"],
        "sdf_summary": summary["summary"],
        "instances_annotated": summary["instances_annotated"],
        "instances_annotatable": summary["instances_annotatable"],
        "timing_checks": str(report),
        "violations": len(summary["violations"]),
        "violations_by_check": checks,
    }


bench = [netlist, *(ROOT / name for name in design["bench"]["files"]), monitor]
if args.workload in ("flood", "bist"):
    # A first run finds the window and must pass; the second writes the activity
    # over it and ends there.
    top = design["bench"]["top"]
    test = "workload" if args.workload == "flood" else "bist"
    plusargs = bench_plusargs(test)
    text, _ = run("find", top, bench, plusargs)
    if not passed(text, "BENCH"):
        sys.exit(f"activity_run: the bench did not pass in {out / 'find.log'}")
    if args.workload == "flood":
        window = (figure(text, "flood_start_ns"), figure(text, "flood_end_ns"))
    else:
        match = re.search(r"^ACTIVITY bist_window ([0-9.]+) ([0-9.]+)", text, re.M)
        if not match:
            sys.exit("activity_run: no SRAM took BIST_EN in the BIST run")
        window = (float(match.group(1)), float(match.group(2)))
    text, saif = run("window", top, bench, plusargs, window, stop=True)
    expected_period = design["clocks"][0]["period_ns"]
    runs = {"window": (text, saif, plusargs)}
elif args.workload == "flood_timed":
    # The zero-delay flood has found the window, and the timed run takes it with
    # the same plusargs, so that both activities cover the same stimulus.
    if not args.window_of or not Path(args.window_of).is_file():
        sys.exit(f"activity_run: the timed flood needs the zero-delay flood's activity.json, not {args.window_of}")
    source = json.loads(Path(args.window_of).read_text())
    if source["workload"] != "flood":
        sys.exit(f"activity_run: {args.window_of} is of the {source['workload']} workload, not of the flood")
    if source["netlist_sha256"] != hashlib.sha256(netlist.read_bytes()).hexdigest():
        sys.exit(f"activity_run: {args.window_of} was simulated on another netlist than {netlist}")
    if abs(source["period_ns"] - design["clocks"][0]["period_ns"]) > 1e-6:
        sys.exit(f"activity_run: {args.window_of} ran clk at {source['period_ns']} ns, "
                 f"{design_file.name} at {design['clocks'][0]['period_ns']} ns")
    top = source["top"]
    plusargs = source["plusargs"]
    window = (source["from_ns"], source["to_ns"])
    text, saif = run("window", top, bench, plusargs, window, stop=True)
    timed = timing_summary(out / "window.log", top, out / "window.tchk")
    expected_period = design["clocks"][0]["period_ns"]
    runs = {"window": (text, saif, plusargs)}
else:
    # Shift at the tester clock, a random fill and the 0011 flush; the one that
    # toggles more is kept.
    top = "scan_activity_tb"
    lengths = chain_lengths()
    sdc = (ROOT / "constraints/shift.sdc").read_text()
    period = float(re.search(r"^set shift_period ([0-9.]+)", sdc, re.M).group(1))
    longest = max(lengths)
    window = ((longest + 4) * period, (2 * longest + 4) * period)
    expected_period = period
    files = [netlist, ROOT / "tests/activity/scan_activity_tb.sv", monitor]
    runs = {}
    for pattern in ("random", "flush"):
        plusargs = [f"+pattern={pattern}", f"+period_ns={period}"] + \
                   [f"+length{chain}={lengths[chain]}" for chain in range(CHAINS)]
        text, saif = run(pattern, top, files, plusargs, window)
        if not passed(text, "SHIFT"):
            sys.exit(f"activity_run: the shift run did not pass in {out / (pattern + '.log')}")
        runs[pattern] = (text, saif, plusargs)

scope = f"{top}/dut"
totals = {name: saif_totals(saif, window, scope) for name, (_, saif, _) in runs.items()}
chosen = max(totals, key=lambda name: totals[name][1])
text, saif, plusargs = runs[chosen]
for name, (nets, toggles) in totals.items():
    print(f"activity_run: {args.workload} {name}: {nets} nets, {toggles} toggles in "
          f"{window[0]:.1f} to {window[1]:.1f} ns{' (kept)' if name == chosen else ''}")

# A period given elsewhere on the command line wins over the grade's, so the
# clock is measured in the file rather than trusted.
simulated_period = clock_period(saif, top)
print(f"activity_run: {args.workload} clk {simulated_period:.4f} ns in the simulation, "
      f"{expected_period} ns expected ({design_file.name if args.workload != 'shift' else 'shift.sdc'})")
if abs(simulated_period - expected_period) > PERIOD_TOLERANCE * expected_period:
    sys.exit(f"activity_run: the {args.workload} run clocked clk at {simulated_period:.4f} ns, "
             f"not at {expected_period} ns")

shutil.copyfile(saif, out / "nets.saif")
pins, found = pin_saif(saif, netlist, scope, out / "activity.saif")
print(f"activity_run: {args.workload} {found} of {pins} cell pins on a simulated net")
if pins == 0 or found < 0.95 * pins:
    sys.exit(f"activity_run: the simulation covers {found} of {pins} cell pins, under 95%")
rows, unknown = sram_counts(text, top + ".dut.")
if not rows:
    sys.exit("activity_run: the run printed no SRAM counts")
if unknown:
    # Clock edges with an unknown enable can only come from an X start, which
    # every window lies past.
    sys.exit(f"activity_run: {len(unknown)} SRAM ports saw unknown enables, first {unknown[0]}")
with open(out / "sram_counts.tsv", "w") as table:
    table.write("instance\tport\tpins\tmen\twen\tren\tcycles\n")
    for row in rows:
        table.write("\t".join(row) + "\n")

if args.workload == "flood_timed":
    # Delays should change how the nets reach their values rather than what the
    # chip does, so the accesses and the bench's verdicts are compared with the
    # zero-delay run. A difference goes into the record and stops nothing.
    zero_folder = Path(args.window_of).parent
    zero_toggles = scope_net_toggles(zero_folder / "nets.saif", scope)
    timed["net_toggles"] = scope_net_toggles(saif, scope)
    timed["zero_delay_net_toggles"] = zero_toggles
    print(f"activity_run: flood_timed {timed['net_toggles']} toggles on the chip's nets, "
          f"zero-delay {zero_toggles} ({100 * (timed['net_toggles'] / zero_toggles - 1):+.2f}%)")
    enabled = accesses(out / "sram_counts.tsv")
    zero_enabled = accesses(zero_folder / "sram_counts.tsv")
    moved = {name: (zero_enabled.get(name, 0), enabled.get(name, 0)) for name in set(enabled) | set(zero_enabled)
             if enabled.get(name, 0) != zero_enabled.get(name, 0)}
    timed["sram_accesses"] = sum(enabled.values())
    timed["zero_delay_sram_accesses"] = sum(zero_enabled.values())
    timed["sram_ports_differing"] = {f"{name[0]} {name[1]}": list(value) for name, value in sorted(moved.items())}
    print(f"activity_run: flood_timed {sum(enabled.values())} SRAM accesses, zero-delay {sum(zero_enabled.values())}, "
          f"{len(moved)} ports differ")
    failures = re.findall(r"^BENCH FAIL.*", text, re.M)
    timed["bench_failures"] = failures
    print(f"activity_run: flood_timed {len(failures)} BENCH FAIL lines before the window's end"
          + "".join(f"\n  {line}" for line in failures[:5]))

head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=ROOT, capture_output=True, text=True).stdout.strip()
dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], cwd=ROOT,
                       capture_output=True, text=True).stdout.strip()
record = {
    "workload": args.workload,
    "run": chosen,
    "top": top,
    "scope": scope,
    "plusargs": plusargs,
    "design": str(design_file.relative_to(ROOT)) if design_file.is_relative_to(ROOT) else str(design_file),
    "period_ns": expected_period,
    "clk_period_ns": round(simulated_period, 5),
    "from_ns": window[0],
    "to_ns": window[1],
    "nets": totals[chosen][0],
    "toggles": totals[chosen][1],
    "alternatives": {name: value[1] for name, value in totals.items()},
    "cell_pins": pins,
    "cell_pins_simulated": found,
    "netlist": str(netlist),
    "netlist_sha256": hashlib.sha256(netlist.read_bytes()).hexdigest(),
    "commit": head + ("+" if dirty else ""),
}
if args.workload == "flood_timed":
    record["window_of"] = str(Path(args.window_of).resolve())
    record["timed"] = timed
(out / "activity.json").write_text(json.dumps(record, indent=1) + "\n")
print(f"activity_run: {args.workload} written to {out / 'activity.saif'}")
