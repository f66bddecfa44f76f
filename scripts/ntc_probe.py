#!/usr/bin/env python3
"""Directed timed run of one SRAM macro: pin changes just inside and just outside each SDF setup and hold window"""
import argparse
import re
import shlex
import shutil
import subprocess
import sys
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PERIOD = 20.0
OLD, NEW, WRITTEN = 0x0F0F0F0F, 0xF0F0F0F0, 0x3C3C3C3C

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--sdf", required=True)
parser.add_argument("--corner", required=True, choices=("min", "max"))
parser.add_argument("--instance", required=True, help="the macro's instance path in the SDF")
parser.add_argument("--pins", nargs="+", default=["ADDR", "DIN[0]"], help="pins of each port side to move")
parser.add_argument("--step", type=float, default=0.010, help="ns inside or outside a window's edge")
parser.add_argument("--out", required=True)
parser.add_argument("--reader", required=True,
                    help="command that turns the simulator's report into the table of violations")
parser.add_argument("--expect", choices=("pass", "looser"), default="pass",
                    help="pass, or the looser result that a run without timing checks must show")
parser.add_argument("simulator", nargs=argparse.REMAINDER,
                    help="simulator command after --, with @FILES@, @TOP@, @SDF@ and @REPORT@")
args = parser.parse_args()
simulator = args.simulator[1:] if args.simulator[:1] == ["--"] else args.simulator
if not simulator:
    sys.exit("ntc_probe: no simulator command after --")
out = Path(args.out).resolve()
shutil.rmtree(out, ignore_errors=True)
out.mkdir(parents=True)

# ---- the macro's SDF cell ----
text = Path(args.sdf).read_text()
head = text[:text.index("(CELL")]
escaped = re.sub(r"([.\[\]])", r"\\\1", args.instance)
block = None
for cell in re.split(r"\n(?=\s*\(CELL\b)", text):
    if re.search(rf"\(INSTANCE {re.escape(escaped)}\)", cell):
        block = cell
        break
if block is None:
    sys.exit(f"ntc_probe: no instance {args.instance} in {args.sdf}")
cell_type = re.search(r'\(CELLTYPE "(\w+)"\)', block).group(1)
block = re.sub(r"\(INSTANCE \S+\)", "(INSTANCE)", block).rstrip()
while block.count("(") < block.count(")"):
    block = block[:block.rindex(")")].rstrip()
macro_sdf = out / "macro.sdf"
macro_sdf.write_text(head + block + "\n)\n")

limits = {}
for match in re.finditer(r"\((SETUP|HOLD) \((posedge|negedge) (\w+)(?:\[(\d+)\])?\) "
                         r"\((?:COND \w+ )?\(posedge (\w+)\)\)?\s*\(([-\d.]*):[-\d.]*:([-\d.]*)\)\)", block):
    kind, edge, pin, bit, clock, low, high = match.groups()
    value = (low if args.corner == "min" else high) or low or high
    limits[(pin, int(bit or 0), edge, kind)] = float(value)
if not limits:
    sys.exit(f"ntc_probe: no setup or hold limits for {args.instance}")

# ---- every macro of the SDF: pin bits whose rising and falling windows do not meet ----
survey = []
for cell in re.split(r"\n(?=\s*\(CELL\b)", text):
    if not re.search(r'\(CELLTYPE "RM_IHPSG13_\w+"\)', cell):
        continue
    windows = {}
    for match in re.finditer(r"\((SETUP|HOLD) \((posedge|negedge) (\w+(?:\[\d+\])?)\) .*?\(([-\d.]*):[-\d.]*:([-\d.]*)\)\)$",
                             cell, re.M):
        kind, edge, pin, low, high = match.groups()
        windows[(pin, edge, kind)] = float((low if args.corner == "min" else high) or low or high)
    apart = Counter()
    for (pin, edge, kind), value in windows.items():
        if edge != "posedge" or kind != "SETUP" or (pin, "negedge", "SETUP") not in windows:
            continue
        opens = max(-value, -windows[(pin, "negedge", "SETUP")])
        closes = min(windows[(pin, "posedge", "HOLD")], windows[(pin, "negedge", "HOLD")])
        if opens >= closes:
            apart[pin.split("[")[0]] += 1
    name = re.search(r"\(INSTANCE (\S+)\)", cell).group(1).replace("\\", "")
    survey.append(f"  {name}: " + (", ".join(f"{pin} {count}" for pin, count in sorted(apart.items())) or "none"))

# ---- ports and pins ----
ports = ["A", "B"] if "_2P_" in cell_type else ["A"]
sides = [(port, bist) for port in ports for bist in (False, True)]


def prefix(port, bist):
    return f"{port}_BIST_" if bist else f"{port}_"


def pin_bits(spec):
    match = re.fullmatch(r"(\w+?)(?:\[(\d+)\])?", spec)
    name, bit = match.group(1), match.group(2)
    if bit is not None:
        return [(name, int(bit))]
    return [(name, index) for index in range(9 if name == "ADDR" else 32)]


# ---- placements ----
placements = []
for port, bist in sides:
    side = prefix(port, bist)
    for spec in args.pins:
        for name, bit in pin_bits(spec):
            pin = side + name
            for edge in ("posedge", "negedge"):
                setup = limits.get((pin, bit, edge, "SETUP"))
                hold = limits.get((pin, bit, edge, "HOLD"))
                if setup is None or hold is None:
                    sys.exit(f"ntc_probe: no setup or hold of {edge} {pin}[{bit}] in the SDF")
                opens, closes = -setup, hold
                positions = [("before setup", opens - args.step, "new"), ("inside setup", opens + args.step, "violation"),
                             ("inside hold", closes - args.step, "violation"), ("after hold", closes + args.step, "old")]
                accesses = ["read", "write"] if name == "ADDR" else ["write"]
                for access in accesses:
                    for position, offset, sdf_says in positions:
                        placements.append({"port": port, "bist": bist, "pin": pin, "bit": bit, "edge": edge,
                                           "access": access, "position": position, "offset": round(offset, 4),
                                           "sdf": sdf_says, "setup": setup, "hold": hold})

# ---- bench ----
width = {"ADDR": 9, "DIN": 32, "BM": 32}
signals = ["CLK", "MEN", "WEN", "REN", "DLY"]
declarations = []
for port in ports:
    declarations.append(f"reg {port}_CLK = 0, {port}_MEN = 0, {port}_WEN = 0, {port}_REN = 0, {port}_DLY = 1;")
    declarations.append(f"reg {port}_BIST_CLK = 0, {port}_BIST_EN = 0, {port}_BIST_MEN = 0, {port}_BIST_WEN = 0, "
                        f"{port}_BIST_REN = 0;")
    for side in (f"{port}_", f"{port}_BIST_"):
        declarations.append(f"reg [8:0] {side}ADDR = 0;")
        declarations.append(f"reg [31:0] {side}DIN = 0, {side}BM = 0;")
    declarations.append(f"wire [31:0] {port}_DOUT;")

events = []


def at(time, statement):
    events.append((round(time, 4), len(events), statement))


def cycle(start, side, port, bist, controls, address, data):
    """Pins set at mid-cycle before the rising edge at start"""
    at(start - PERIOD / 2, f"{port}_BIST_EN = {int(bist)}; {side}MEN = {controls[0]}; {side}WEN = {controls[1]}; "
                           f"{side}REN = {controls[2]}; {side}ADDR = 9'd{address}; {side}DIN = 32'h{data:08x}; "
                           f"{side}BM = 32'hffffffff;")
    at(start, f"{side}CLK = 1;")
    at(start + PERIOD / 2, f"{side}CLK = 0;")


time = 2 * PERIOD
for number, placement in enumerate(placements):
    port, bist, pin, bit = placement["port"], placement["bist"], placement["pin"], placement["bit"]
    side = prefix(port, bist)
    rise = placement["edge"] == "posedge"
    name = pin[len(side):]
    first, second = (0, 1 << bit) if rise else (1 << bit, 0)
    if name != "ADDR":
        first, second = 0, 0
    cycle(time, side, port, bist, (1, 1, 0), first, OLD)
    cycle(time + PERIOD, side, port, bist, (1, 1, 0), second, NEW)
    access = time + 2 * PERIOD
    placement["clock"] = access
    if name == "ADDR":
        controls = (1, 0, 1) if placement["access"] == "read" else (1, 1, 0)
        cycle(access, side, port, bist, controls, first, WRITTEN)
        at(access + placement["offset"], f"{side}ADDR = 9'd{second};")
    else:
        before = 0x12345678 & ~(1 << bit) if rise else 0x12345678 | (1 << bit)
        after = before ^ (1 << bit)
        placement["values"] = (before, after)
        cycle(access, side, port, bist, (1, 1, 0), first, before)
        at(access + placement["offset"], f"{side}{name}[{bit}] = 1'b{int(rise)};")
    at(access + PERIOD - 0.5, f'$display("PROBE {number} access %h", {port}_DOUT);')
    cycle(access + PERIOD, side, port, bist, (1, 0, 1), first, 0)
    at(access + 2 * PERIOD - 0.5, f'$display("PROBE {number} first %h", {port}_DOUT);')
    cycle(access + 2 * PERIOD, side, port, bist, (1, 0, 1), second, 0)
    at(access + 3 * PERIOD - 0.5, f'$display("PROBE {number} second %h", {port}_DOUT);')
    at(access + 3 * PERIOD - 0.4, f"{side}MEN = 0; {side}WEN = 0; {side}REN = 0;")
    time = access + 4 * PERIOD

body = []
now = 0.0
for moment, _, statement in sorted(events):
    if moment > now:
        body.append(f"    #{moment - now:.4f};")
        now = moment
    body.append(f"    {statement}")
bench = out / "ntc_tb.sv"
bench.write_text("`timescale 1ns/10fs\nmodule ntc_tb;\n" + "".join(f"  {line}\n" for line in declarations)
                 + f"  {cell_type} dut (.*);\n  initial begin\n" + "\n".join(body)
                 + f'\n    #{PERIOD};\n    $display("PROBE END");\n    $finish;\n  end\nendmodule\n')

# ---- run ----
files = out / "files.f"
files.write_text(f"{bench}\n")
report = out / "timing_checks.tsv"
command = [word.replace("@FILES@", str(files)).replace("@TOP@", "ntc_tb").replace("@REPORT@", str(report))
           .replace("@SDF@", f"{args.corner}:ntc_tb.dut={macro_sdf}") for word in simulator]
(out / "command.txt").write_text(shlex.join(command) + "\n")
log = out / "run.log"
with open(log, "w") as stream:
    result = subprocess.run(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT)
text = log.read_text(errors="replace")
if result.returncode or "PROBE END" not in text:
    sys.exit(f"ntc_probe: the run did not end (exit {result.returncode}), see {log}")
read = subprocess.run(shlex.split(args.reader) + ["violations", str(report), str(log)], cwd=ROOT,
                      capture_output=True, text=True)
if read.returncode:
    sys.exit(f"ntc_probe: violations not read: {read.stderr.strip() or read.stdout.strip()}")
(out / "timing_violations.tsv").write_text(read.stdout)

# ---- judge ----
seen = defaultdict(dict)
for match in re.finditer(r"^PROBE (\d+) (access|first|second) ([0-9a-fA-FxXzZ]+)$", text, re.M):
    seen[int(match.group(1))][match.group(2)] = match.group(3).lower()
flags = defaultdict(list)
stray = []
for line in read.stdout.splitlines()[1:]:
    time_ns, instance, cell, check, reference, event, limit, short = line.split("\t")
    moment = float(event)
    owner = [index for index, placement in enumerate(placements)
             if placement["clock"] - PERIOD / 2 <= moment < placement["clock"] + PERIOD / 2]
    if len(owner) != 1:
        stray.append(line)
        continue
    flags[owner[0]].append((check, float(limit)))


def sampled(index, placement):
    values = seen.get(index, {})
    if placement["pin"].endswith("ADDR"):
        if placement["access"] == "read":
            return {f"{OLD:08x}": "old", f"{NEW:08x}": "new"}.get(values.get("access"), "other")
        first, second = values.get("first"), values.get("second")
        if first == f"{WRITTEN:08x}" and second == f"{NEW:08x}":
            return "old"
        if first == f"{OLD:08x}" and second == f"{WRITTEN:08x}":
            return "new"
        return "other"
    before, after = placement["values"]
    return {f"{before:08x}": "old", f"{after:08x}": "new"}.get(values.get("first"), "other")


rows = []
verdicts = Counter()
applied = defaultdict(set)
for index, placement in enumerate(placements):
    flagged = flags.get(index, [])
    value = sampled(index, placement)
    for check, limit in flagged:
        applied[(placement["pin"].rsplit("_", 1)[0], placement["pin"], placement["edge"], check)].add(round(limit, 4))
    if placement["sdf"] == "violation":
        verdict = "agrees" if flagged else "looser"
    elif flagged:
        verdict = "stricter"
    else:
        verdict = "agrees" if value == placement["sdf"] else "looser"
    placement.update(flagged=flagged, value=value, verdict=verdict)
    verdicts[verdict] += 1
    rows.append("\t".join(str(item) for item in (
        placement["pin"], placement["bit"], placement["edge"], placement["access"], placement["position"],
        f"{placement['offset']:.4f}", f"{placement['setup']:.4f}", f"{placement['hold']:.4f}", placement["sdf"],
        " ".join(f"{check}:{limit:.4f}" for check, limit in flagged) or "-", value, verdict)))
(out / "placements.tsv").write_text("pin\tbit\tedge\taccess\tposition\toffset_ns\tsdf_setup_ns\tsdf_hold_ns\tsdf\t"
                                    "flagged\tsampled\tverdict\n" + "\n".join(rows) + "\n")

# ---- summary ----
lines = ["pin bits of each macro whose rising and falling setup-hold windows do not overlap:"] + survey
lines.append(f"{cell_type} {args.instance}, {args.corner} values, {len(placements)} placements, step {args.step} ns")
groups = defaultdict(Counter)
for placement in placements:
    key = (placement["pin"], placement["edge"], placement["position"])
    groups[key][(bool(placement["flagged"]), placement["value"], placement["verdict"])] += 1
for (pin, edge, position), counts in sorted(groups.items()):
    parts = ", ".join(f"{count} {'flagged' if flagged else 'clean'} {value} ({verdict})"
                      for (flagged, value, verdict), count in sorted(counts.items()))
    lines.append(f"  {pin:<14} {edge:<8} {position:<13} {parts}")
lines.append("limits the simulator applied, against the SDF's:")
for (_, pin, edge, check), values in sorted(applied.items()):
    sdf_values = sorted({placement[check.lower()] for placement in placements
                         if placement["pin"] == pin and placement["edge"] == edge})
    lines.append(f"  {pin:<14} {edge:<8} {check:<6} applied {min(values):.4f} to {max(values):.4f}, "
                 f"SDF {sdf_values[0]:.4f} to {sdf_values[-1]:.4f}")
lines.append(f"placements: {verdicts['agrees']} agree with the SDF, {verdicts['stricter']} stricter, "
             f"{verdicts['looser']} looser; {len(stray)} violations outside an access cycle")
summary = "\n".join(lines) + "\n"
(out / "summary.txt").write_text(summary)
print(summary, end="")
print("\n".join(f"stray: {line}" for line in stray[:5]))

passed = not verdicts["looser"] and not stray and len(seen) == len(placements)
if args.expect == "looser":
    caught = verdicts["looser"] > 0
    print(f"ntc_probe: {'the run is looser than the SDF, as it must be' if caught else 'looser run NOT caught'}")
    sys.exit(0 if caught else 1)
print(f"ntc_probe: {'pass' if passed else 'FAIL'}, {out}")
sys.exit(0 if passed else 1)
