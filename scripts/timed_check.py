#!/usr/bin/env python3
"""Timing check violations of a timed netlist run against the exemption list"""
import argparse
import fnmatch
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHECKS = ("SETUP", "HOLD", "RECOVERY", "REMOVAL", "WIDTH", "PERIOD", "SKEW", "NOCHANGE")
DATA_PINS = {"D", "SCD", "SCE"}
TICK_NS = 1e-5
COLUMNS = "time_ns\tinstance\tcell\tcheck\treference_ns\tevent_ns\tlimit_ns\tshort_ns"

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--violations", required=True, help="the run's violations, one a row, times in ns")
parser.add_argument("--log", required=True, help="the run's log, with its monitor lines")
parser.add_argument("--sdf", required=True, help="the SDF that the run read")
parser.add_argument("--corner", required=True, choices=("min", "max"), help="which SDF values the run took")
parser.add_argument("--netlist", required=True)
parser.add_argument("--exempt", default=str(ROOT / "tests/timed/exempt.tsv"))
parser.add_argument("--mode", required=True, choices=("func", "bist", "shift"))
parser.add_argument("--scope", required=True, help="instance path of the chip in the run")
parser.add_argument("--summary", help="file for the table of violations")
parser.add_argument("--reset-table", help="each register's reset source, for runs that log their reset sources")
parser.add_argument("--reset-pins", action="store_true",
                    help="the log gives every change of each net on the flops' RESET_B pins")
args = parser.parse_args()
failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


# instances of the netlist
instances = {}
instance_pins = {}
reset_net = {}
for match in re.finditer(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", Path(args.netlist).read_text(),
                         re.M | re.S):
    name = match.group(2).lstrip("\\")
    instances[name] = match.group(1)
    instance_pins[name] = set(re.findall(r"\.(\w+)\s*\(", match.group(3)))
    net = re.search(r"\.RESET_B\s*\(\s*(\\\S+|[^\s()]+)\s*\)", match.group(3))
    if net:
        reset_net[name] = net.group(1).lstrip("\\")
if not instances:
    sys.exit(f"timed_check: no cell instances in {args.netlist}")

# exemption rows, held against the netlist
rows = []
for number, line in enumerate(Path(args.exempt).read_text().splitlines(), 1):
    if not line.strip() or line.startswith("#"):
        continue
    fields = line.split("\t")
    if len(fields) != 7:
        sys.exit(f"timed_check: {args.exempt}:{number}: expected seven tab-separated fields")
    pattern, count, pins, checks, modes, crossing, monitor = fields
    # A row over every instance of a pin counts only the cells that have the pin.
    matched = sorted(name for name in instances if fnmatch.fnmatchcase(name, pattern)
                     and (pattern != "*" or set(pins.split()) <= instance_pins[name]))
    if str(len(matched)) != count:
        fail(f"exemption row {number} ({pattern}) matches {len(matched)} instances, not {count}")
    unknown = [check for check in checks.split() if check.upper() not in CHECKS]
    if unknown:
        sys.exit(f"timed_check: {args.exempt}:{number}: unknown checks {unknown}")
    rows.append({"line": number, "pattern": pattern, "instances": set(matched), "pins": set(pins.split()),
                 "checks": {check.upper() for check in checks.split()}, "modes": set(modes.split()),
                 "crossing": crossing, "monitor": monitor, "hits": 0})

# monitors of the run: every monitor that a used row names must have reported
log = Path(args.log).read_text(errors="replace")
monitor_ok = {}
for match in re.finditer(r"^TIMED MONITOR (\S+) (pass|FAIL)\b.*$", log, re.M):
    monitor_ok[match.group(1)] = monitor_ok.get(match.group(1), True) and match.group(2) == "pass"
released = re.findall(r"^TIMED rst_n released at ([\d.]+) ns", log, re.M)
if not released:
    fail("the run's log gives no release of rst_n")
    start = None
else:
    start = round(float(released[0]) / TICK_NS)

# A register held in reset keeps its value whatever its data pins do, and the
# kit's data checks do not look at RESET_B. Runs that log every change of
# every reset source have their data checks under an asserted reset left out.
reset_of = {}
reset_spans = defaultdict(list)
if args.reset_table:
    for line in Path(args.reset_table).read_text().splitlines()[1:]:
        fields = line.split("\t")
        if len(fields) != 8:
            sys.exit(f"timed_check: unparsed line in {args.reset_table}: {line}")
        reset_of.setdefault(fields[1], fields[7])
    for match in re.finditer(r"^reset source (\S+) (asserted|released) at ([\d.]+) ns", log, re.M):
        spans = reset_spans[match.group(1)]
        moment = round(float(match.group(3)) / TICK_NS)
        if match.group(2) == "asserted" and (not spans or spans[-1][1] is not None):
            spans.append([moment, None])
        elif match.group(2) == "released" and spans and spans[-1][1] is None:
            spans[-1][1] = moment
    if not reset_spans:
        fail("the run's log gives no reset source changes for the held-in-reset rule")


def held_in_reset(name, first, last):
    return any(asserted <= first and (released is None or last <= released)
               for asserted, released in reset_spans.get(reset_of.get(name, "-"), []))


# A flop whose RESET_B is low at the clock edge of a data check keeps its
# output at 0, so the check cannot matter. The monitor logs the nets on the
# RESET_B pins, and a pin follows its net by the SDF's interconnect delay, so
# the net must be low from that delay before the edge.
reset_changes = defaultdict(list)
if args.reset_pins:
    for match in re.finditer(r"^TIMED RESET_B (\S+) ([01xXzZ]) ([\d.]+)$", log, re.M):
        reset_changes[match.group(1)].append((round(float(match.group(3)) / TICK_NS), match.group(2)))
    if not reset_changes:
        fail("the run's log gives no RESET_B changes for the held-in-reset rule")
    unknown_nets = sorted(set(reset_changes) - set(reset_net.values()))
    if unknown_nets:
        fail(f"the run's log gives RESET_B changes of nets that no flop has on RESET_B: {unknown_nets[:5]}")
unlogged_nets = set()


def reset_low_at(name, moment):
    net = reset_net[name]
    if net not in reset_changes:
        if reset_changes and net not in unlogged_nets:
            unlogged_nets.add(net)
            fail(f"the run's log gives no RESET_B changes of net {net} ({name})")
        return False
    since = moment - reset_wire.get(name, 0)
    level = None
    for when, value in reset_changes[net]:
        if when > moment:
            break
        if when > since:
            return False
        level = value
    return level == "0"


# the checks of each instance in the SDF, with their values, and the largest
# interconnect delay to each RESET_B pin in ticks
sdf_checks = defaultdict(list)
reset_wire = {}
cell = None
value_index = 0 if args.corner == "min" else -1
for line in Path(args.sdf).read_text().splitlines():
    match = re.match(r"\s*\(INTERCONNECT \S+ (\S+)\.RESET_B ((?:\s*\([-\d.:]*\))+)\)\s*$", line)
    if match:
        values = [float(value) for value in re.findall(r"-?[\d.]+", match.group(2))]
        reset_wire[match.group(1).replace("\\", "")] = round(max(values + [0.0]) / TICK_NS)
        continue
    match = re.match(r"\s*\(INSTANCE (.*)\)\s*$", line)
    if match:
        cell = match.group(1).replace("\\", "")
        continue
    match = re.match(r"\s*\((SETUP|HOLD|RECOVERY|REMOVAL|WIDTH|PERIOD) (.*)\)\s*$", line)
    if match and cell:
        pins = re.findall(r"\((?:posedge|negedge) ([^()\s]+)\)", match.group(2))
        triples = re.findall(r"\((-?[\d.]*):(-?[\d.]*):(-?[\d.]*)\)", match.group(2))
        if not pins or not triples:
            sys.exit(f"timed_check: unparsed SDF check: {line.strip()}")
        first, _, last = triples[-1]
        value = float(first if args.corner == "min" else last)
        sdf_checks[cell].append((match.group(1), pins[0], value))

# violations, with times in ticks of 10 fs
if not Path(args.violations).is_file():
    sys.exit(f"timed_check: no table of violations {args.violations}")
table = Path(args.violations).read_text().splitlines()
if not table or table[0] != COLUMNS:
    sys.exit(f"timed_check: {args.violations} does not start with the table's header")
counted = Counter()
exempt = Counter()
before = 0
held = 0
held_at = Counter()
prefix = args.scope + "."
for line in table[1:]:
    fields = line.split("\t")
    if len(fields) != 8:
        sys.exit(f"timed_check: unparsed violation line: {line}")
    time_ns, instance, cell_name, kind, reference_ns, event_ns, limit_ns, short_ns = fields
    try:
        time, t_ref, t_event, limit = (round(float(value) / TICK_NS) for value in (time_ns, reference_ns, event_ns, limit_ns))
    except ValueError:
        sys.exit(f"timed_check: unparsed violation line: {line}")
    if kind not in CHECKS:
        fail(f"unknown check {kind} in the violations: {line}")
        continue
    if not instance.startswith(prefix):
        fail(f"violation outside the chip: {line}")
        continue
    name = instance[len(prefix):]
    if start is not None and time < start:
        before += 1
        continue
    limit_ns = limit * TICK_NS
    pins = sorted({pin for entry_kind, pin, value in sdf_checks.get(name, [])
                   if entry_kind == kind and abs(value - limit_ns) < 0.6 * TICK_NS * 10})
    pin_names = {pin.split("[")[0] for pin in pins}
    def exempting(pin_name):
        for candidate in rows:
            if (name in candidate["instances"] and kind in candidate["checks"] and args.mode in candidate["modes"]
                    and pin_name in candidate["pins"]
                    and (candidate["monitor"] == "-" or monitor_ok.get(candidate["monitor"]))):
                return candidate
        return None

    # A limit that two pins share is exempt only when both pins are.
    found = [exempting(pin_name) for pin_name in sorted(pin_names)]
    row = found[0] if found and all(found) else None
    key = (name, cell_name, kind, "/".join(pins) or "?")
    if not row and kind in ("SETUP", "HOLD") and held_in_reset(name, min(t_ref, t_event), max(t_ref, t_event)):
        held += 1
        continue
    if (not row and args.reset_pins and kind in ("SETUP", "HOLD") and pin_names and pin_names <= DATA_PINS
            and name in reset_net and reset_low_at(name, t_ref)):
        held += 1
        held_at[name] += 1
        continue
    if row:
        row["hits"] += 1
        exempt[key] += 1
    else:
        counted[key] += 1

for row in rows:
    if row["monitor"] != "-" and args.mode in row["modes"] and row["monitor"] not in monitor_ok:
        fail(f"exemption row {row['line']} needs the {row['monitor']} monitor, which the run did not report")
for name, good in sorted(monitor_ok.items()):
    if not good:
        fail(f"the {name} monitor failed")

lines = [f"{'count':>6}  {'check':<9} {'pin':<12} instance (cell)"]
for (name, cell_name, kind, pin), count in sorted(counted.items(), key=lambda item: -item[1]):
    lines.append(f"{count:>6}  {kind:<9} {pin:<12} {name} ({cell_name})")
    fail(f"{count} {kind} violations at {name} pin {pin} are not exempt")
summary = [f"violations from the release of rst_n: {sum(counted.values()) + sum(exempt.values()) + held}, "
           f"exempt {sum(exempt.values())}, not exempt {sum(counted.values())}; before it {before}"]
if args.reset_table:
    summary.append(f"  held in reset {held:>6}  data checks of registers whose reset source was asserted")
if args.reset_pins:
    names = sorted(held_at)
    summary.append(f"  held in reset {held:>6}  data checks at {len(names)} flops with RESET_B low at the clock edge"
                   + (": " + ", ".join(names[:8]) + (f" and {len(names) - 8} more" if len(names) > 8 else "")
                      if names else ""))
for row in rows:
    if row["hits"]:
        summary.append(f"  exempt {row['hits']:>6}  {row['pattern']} ({row['crossing']})")
held_lines = [f"{count:>6}  {name} ({instances[name]})" for name, count in sorted(held_at.items())]
text = "\n".join(summary + (["held in reset:"] + held_lines if held_lines else []) + ["not exempt:"] + lines) + "\n"
if args.summary:
    Path(args.summary).write_text(text)
print("\n".join(summary))
print(f"timed_check: {'pass' if not failures else 'FAIL'} ({len(failures)} failures)")
sys.exit(1 if failures else 0)
