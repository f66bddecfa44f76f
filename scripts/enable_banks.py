#!/usr/bin/env python3
"""Enable banks of a netlist: registers that hold through a feedback mux, grouped by select, with a gating decision"""
import argparse
import random
import re
import sys
from collections import Counter, defaultdict, deque
from itertools import combinations
from pathlib import Path

from power_groups import (InputError, Library, Netlist, assign_units, clock_network, read_instances, table,
                          table_value, UNIT_ORDER)

CONE_DEPTH = 8
CONE_CELLS = 200
PAIR_CANDIDATES = 24
TRIPLE_CANDIDATES = 12
PATTERNS = 512
VOLTAGE = 1.32


# ---- activity ----

def read_saif(path, scope):
    """Time at 1 (fraction) and toggles per second of every net in the scope"""
    if not Path(path).is_file():
        raise InputError(f"no SAIF file {path}")
    header = {}
    nets = {}
    stack = []
    wanted = ["SAIFILE"] + scope.split("/")
    record = re.compile(r"\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)")
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.strip()
        match = record.fullmatch(line)
        if match and stack[-1:] == ["NET"]:
            if stack[:-1] == wanted:
                name = match.group(1).replace("\\", "")
                nets[name] = tuple(int(value) for value in match.group(2, 3, 4, 5))
        elif line.startswith("(INSTANCE "):
            stack.append(line.split(None, 1)[1].replace("\\", ""))
        elif line in ("(NET", "(SAIFILE"):
            stack.append(line[1:])
        elif line == ")":
            if not stack:
                raise InputError(f"{path}:{number}: unbalanced parenthesis")
            stack.pop()
        elif re.fullmatch(r"\((SAIFVERSION|DIRECTION|DESIGN|PROGRAM_NAME|VENDOR|VERSION|DIVIDER|TIMESCALE|DURATION)"
                          r"( .*)?\)", line):
            words = line.strip("()").split(None, 1)
            header[words[0]] = words[1] if len(words) > 1 else ""
        elif line:
            raise InputError(f"{path}:{number}: cannot read {line[:80]!r}")
    if stack:
        raise InputError(f"{path} ends inside {stack[-1]}")
    unit = re.fullmatch(r"(\d+)\s*(fs|ps|ns|us)", header.get("TIMESCALE", "").strip())
    if not unit or "DURATION" not in header:
        raise InputError(f"{path} has no timescale or duration")
    seconds = int(header["DURATION"]) * int(unit.group(1)) * {"fs": 1e-15, "ps": 1e-12, "ns": 1e-9, "us": 1e-6}[
        unit.group(2)]
    if not nets:
        raise InputError(f"{path} has no nets in {scope}")
    duration = int(header["DURATION"])
    return {name: (high / duration, toggles / seconds) for name, (low, high, unknown, toggles) in nets.items()}


# ---- feedback muxes ----

class Cone:
    """The combinational logic in front of a register's D pin, a few gates deep.

    Buffers and inverters count as no level, since the router and the hold
    repair put chains of them on the select nets.
    """

    def __init__(self, netlist, net):
        library = netlist.library
        self.root = net
        self.cells = {}
        self.depth = {net: 0}
        gates = 0
        front = deque([net])
        while front:
            net = front.popleft()
            driver = netlist.drivers.get(net)
            if driver is None or self.depth[net] >= CONE_DEPTH or net in self.cells:
                continue
            cell, pins = netlist.instances[driver[0]]
            logic = library.logic(cell)
            if logic is None or not library.inputs(cell):
                continue
            step = 0 if library.is_buffer(cell) else 1
            if step and gates >= CONE_CELLS:
                continue
            gates += step
            inputs = [pins[pin] for pin in library.inputs(cell)]
            self.cells[net] = (library.inputs(cell), inputs, logic[1])
            for value in inputs:
                if value not in self.depth or self.depth[value] > self.depth[net] + step:
                    self.depth[value] = self.depth[net] + step
                    if step:
                        front.append(value)
                    else:
                        front.appendleft(value)
        self.leaves = [net for net in self.depth if net not in self.cells]

        # inputs before outputs, and who reads each net
        self.order = []
        self.readers = defaultdict(list)
        placed = set(self.leaves)
        stack = [(self.root, False)]
        while stack:
            net, expanded = stack.pop()
            if net in placed:
                continue
            if expanded:
                placed.add(net)
                self.order.append(net)
                continue
            stack.append((net, True))
            stack += [(value, False) for value in self.cells[net][1] if value not in placed]
        for net in self.order:
            for value in set(self.cells[net][1]):
                self.readers[value].append(net)
        self.position = {net: index for index, net in enumerate(self.order)}

    def evaluate(self, values, forced, mask):
        """Every net's value with the forced nets held"""
        result = dict(values)
        result.update(forced)
        for net in self.order:
            if net not in forced:
                names, inputs, function = self.cells[net]
                result[net] = function({name: result[value] for name, value in zip(names, inputs)}, mask)
        return result

    def root_with(self, base, net, value, mask):
        """The root's value with one more net held, recomputing only what it reaches"""
        changed = {net: value}
        front = list(self.readers.get(net, []))
        reached = set()
        while front:
            reader = front.pop()
            if reader not in reached:
                reached.add(reader)
                front += self.readers.get(reader, [])
        for reader in sorted(reached, key=self.position.get):
            names, inputs, function = self.cells[reader]
            changed[reader] = function({name: changed.get(value, base[value])
                                        for name, value in zip(names, inputs)}, mask)
        return changed.get(self.root, base[self.root])


def patterns(leaves, generator):
    """Every combination for a few leaves, random vectors for more"""
    if len(leaves) <= 9:
        count = 1 << len(leaves)
        return {net: sum(1 << row for row in range(count) if row >> bit & 1) for bit, net in enumerate(leaves)}, \
            (1 << count) - 1
    return {net: generator.getrandbits(PATTERNS) for net in leaves}, (1 << PATTERNS) - 1


def feedback_select(netlist, d_net, q_net, generator):
    """The nearest nets that, each held at one value, make D equal Q.

    A plain enable gives one net. Where synthesis kept load conditions apart
    (load or shift, say) no one net holds the register, and pairs and then
    triples are tried among the nets that hold it on the most patterns.
    Returns a list of (net, hold value), or None when D does not reduce to Q.
    """
    if d_net.startswith("constant"):
        return None
    cone = Cone(netlist, d_net)
    if q_net not in cone.depth:
        return None
    values, mask = patterns(sorted(cone.leaves), generator)
    target = values[q_net]
    full = bin(mask).count("1")
    candidates = [net for net in sorted(cone.depth, key=lambda name: (cone.depth[name], name))
                  if net not in (d_net, q_net) and not net.startswith("constant")]

    def agreement(held, net, hold):
        base = cone.evaluate(values, held, mask)
        return bin(~(cone.root_with(base, net, hold, mask) ^ target) & mask).count("1")

    def minimal(held):
        for net, hold in held.items():
            others = {other: value for other, value in held.items() if other != net}
            if agreement(others, net, hold ^ mask) == full:
                return False
        return True

    base = cone.evaluate(values, {}, mask)
    scores = []
    for net in candidates:
        for hold in (0, mask):
            score = bin(~(cone.root_with(base, net, hold, mask) ^ target) & mask).count("1")
            if score == full and minimal({net: hold}):
                return [(net, int(bool(hold)))]
            scores.append((-score, cone.depth[net], net, hold))
    scores.sort()
    ranked = [(net, hold) for _, _, net, hold in scores]
    for size, limit in ((2, PAIR_CANDIDATES), (3, TRIPLE_CANDIDATES)):
        for chosen in combinations(ranked[:limit], size):
            held = dict(chosen)
            if len(held) < size:
                continue
            *rest, (net, hold) = chosen
            if agreement(dict(rest), net, hold) == full and minimal(held):
                return [(net, int(bool(hold))) for net, hold in chosen]
    return None


def select_root(netlist, net, hold):
    """Walk up through buffers and inverters to the net that the select comes from"""
    library = netlist.library
    while net in netlist.drivers:
        name, _ = netlist.drivers[net]
        cell, pins = netlist.instances[name]
        kind = library.is_buffer(cell)
        if kind is None:
            break
        net = pins[library.inputs(cell)[0]]
        hold ^= kind == "inverter"
    return net, hold


# ---- break-even width ----

def pin_table(library, cell, pin, kind, related=None, when=None):
    group = library.groups[cell]
    for child in group[3]:
        if child[0] == "pin" and child[1] == pin:
            for power in child[3]:
                if power[0] != "internal_power":
                    continue
                if related and power[2].get("related_pin") != related:
                    continue
                if when is not None and power[2].get("when", "") != when:
                    continue
                tables = [table for table in power[3] if table[0] == kind]
                if tables:
                    return tables[0]
    raise InputError(f"no {kind} internal power on {cell}/{pin}")


class Energies:
    """Energy per clock cycle in pJ of what a clock gate adds and what it saves, from the Liberty"""

    def __init__(self, library, slew, tree_energy):
        self.library = library
        self.slew = slew
        self.tree = tree_energy
        self.gate_clock = self.clock_pin("sg13g2_slgcp_1", "CLK") + self.charge("sg13g2_slgcp_1", "CLK")
        self.gate_pin = (self.charge("sg13g2_slgcp_1", "GATE") + self.clock_pin("sg13g2_slgcp_1", "GATE")) / 2
        self.flop = {}
        self.flop_capacitance = {}
        for cell in ("sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2", "sg13g2_dfrbp_1"):
            self.flop[cell] = self.clock_pin(cell, "CLK") + self.charge(cell, "CLK")
            self.flop_capacitance[cell] = self.capacitance(cell, "CLK")
        # The removed mux saves the charge of its select pin at each toggle of the
        # select. What it passes on loading cycles reaches the D pin either way.
        self.mux_select = self.charge("sg13g2_a22oi_1", "A1") / 2

    def capacitance(self, cell, pin):
        return float(self.library.cells[cell]["pins"][pin]["capacitance"])

    def charge(self, cell, pin):
        """Energy of charging and discharging a pin once"""
        return self.capacitance(cell, pin) * VOLTAGE ** 2

    def clock_pin(self, cell, pin):
        """Internal energy of one rise and one fall at an input pin"""
        return sum(table_value(pin_table(self.library, cell, pin, kind, when=""), self.slew)
                   for kind in ("rise_power", "fall_power"))

    def gated_clock(self, load):
        """Internal energy of one pulse at the gate's output into this load"""
        return sum(table_value(pin_table(self.library, "sg13g2_slgcp_1", "GCLK", kind, related="CLK", when=""),
                               self.slew, load) for kind in ("rise_power", "fall_power"))

    def saving(self, cells, duty, toggles, clock_duty=1.0, width=None):
        """Energy per cycle that a gate saves on a bank of these flops, less its own.

        Below a gate that is already there the clock reaches the bank only on
        the share of cycles that gate is open (clock_duty), and so does the new
        gate's own clock pin.
        """
        width = len(cells) if width is None else width
        flop = sum(self.flop[cell] for cell in cells) / len(cells)
        capacitance = sum(self.flop_capacitance[cell] for cell in cells) / len(cells)
        duty = min(duty, clock_duty)
        saved = width * ((clock_duty - duty) * (flop + self.tree) + toggles * self.mux_select)
        cost = clock_duty * (self.gate_clock + self.tree) + duty * self.gated_clock(width * capacitance) \
            + toggles * self.gate_pin
        return saved - cost

    def break_even(self, cells, duty, toggles, clock_duty=1.0):
        """Smallest width at which the gate pays, found by bisection"""
        if self.saving(cells, duty, toggles, clock_duty, width=1000.0) <= 0:
            return float("inf")
        low, high = 0.0, 1000.0
        for _ in range(50):
            middle = (low + high) / 2
            if self.saving(cells, duty, toggles, clock_duty, width=middle) > 0:
                high = middle
            else:
                low = middle
        return high


# ---- banks ----

def register_name(instance):
    """A flop's register, without its bit and the suffix that synthesis adds"""
    return re.sub(r"(\[\d+\])*(\$_\w+)?$", "", instance).rsplit(".", 1)[-1]


def common_scope(names):
    paths = [re.split(r"\.(?![^\[]*\])", name)[:-1] for name in names]
    scope = []
    for parts in zip(*paths):
        if len(set(parts)) != 1:
            break
        scope.append(parts[0])
    return ".".join(scope) or "(top)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="final.v of the layout")
    parser.add_argument("--lib", action="append", required=True, help="fast-corner Liberty, every cell and macro")
    parser.add_argument("--saif", required=True, help="flood activity of the nets (nets.saif)")
    parser.add_argument("--scope", required=True, help="the design's instance in the SAIF, such as tb/dut")
    parser.add_argument("--power", required=True, help="sign-off's power folder, for the clock tree's energy per sink")
    parser.add_argument("--period-ns", type=float, required=True, help="clk period")
    parser.add_argument("--clock-slew", type=float, default=0.05, help="slew at the register clock pins, ns")
    parser.add_argument("--csv", required=True, help="table of every bank")
    parser.add_argument("--summary", required=True, help="counts and flops per unit and decision")
    args = parser.parse_args()

    library = Library(args.lib)
    netlist = Netlist(args.netlist, library)
    activity = read_saif(args.saif, args.scope)
    clock_cells = clock_network(netlist)
    rows = read_instances(Path(args.power) / "instances.tsv")
    units = assign_units(netlist, clock_cells)

    # registers and the gate each one sits below
    flops = {}
    for name, (cell, pins) in netlist.instances.items():
        info = library.cells[cell]
        if info["sequential"] and not info["clock_gate"] and not cell.startswith("RM_IHPSG13") \
                and not name.startswith("spare_"):
            flops[name] = cell
    gate_of = {}
    for name in flops:
        driver = netlist.drivers.get(netlist.instances[name][1]["CLK"])
        kind, gate, _ = clock_cells.get(driver[0], (None, None, None)) if driver else (None, None, None)
        gate_of[name] = driver[0] if kind == "gate" else gate

    # clock tree energy per sink above the gates, from sign-off's powers
    sinks = sum(1 for name in flops if not gate_of[name]) + sum(1 for kind, _, _ in clock_cells.values()
                                                                 if kind == "gate")
    tree_power = sum(rows[name][4] for name, (kind, gate, _) in clock_cells.items() if kind != "gate" and not gate)
    tree_energy = tree_power / sinks * args.period_ns * 1e-9 * 1e12
    energies = Energies(library, args.clock_slew, tree_energy)

    # feedback muxes
    generator = random.Random(1)
    banks = defaultdict(list)
    for name in sorted(flops):
        pins = netlist.instances[name][1]
        found = feedback_select(netlist, pins["D"], pins["Q"], generator)
        if found:
            key = tuple(sorted((net, 1 - hold) for net, hold in (select_root(netlist, *pair) for pair in found)))
            banks[key, gate_of[name]].append(name)
    enable_named = {name for name in flops if "$_DFFE_" in name}
    enable_found = {name for members in banks.values() for name in members}

    def net_activity(net):
        if net not in activity:
            raise InputError(f"net {net} has no activity in {args.saif}")
        return activity[net]

    # one row a bank, then one a gate of the netlist
    period_s = args.period_ns * 1e-9
    records = []
    for (selects, gate), members in banks.items():
        # With two or three load conditions the duty is the sum of theirs, an
        # upper bound, since the SAIF holds no joint time.
        duty = 0.0
        per_cycle = 0.0
        for net, load in selects:
            high, toggles = net_activity(net)
            duty += high if load else 1 - high
            per_cycle += toggles * period_s
        duty = min(duty, 1.0)
        clock_duty = net_activity(netlist.instances[gate][1]["GATE"])[0] if gate else 1.0
        cells = [flops[name] for name in members]
        width = len(members)
        even = energies.break_even(cells, duty, per_cycle, clock_duty)
        saving = energies.saving(cells, duty, per_cycle, clock_duty) / args.period_ns
        records.append({
            "kind": "mux", "unit": Counter(units[name] for name in members).most_common(1)[0][0],
            "scope": common_scope(members),
            "registers": " ".join(sorted({register_name(name) for name in members})),
            "width": width, "select": " ".join(net for net, _ in selects),
            "load_value": "".join(str(load) for _, load in selects), "duty": duty, "toggles_per_cycle": per_cycle,
            "below_gate": gate or "-", "break_even": even, "decision": "gate" if width >= even else "keep mux",
            "saving_mw": saving,
        })
    for name, (kind, _, _) in clock_cells.items():
        if kind != "gate":
            continue
        members = [flop for flop in flops if gate_of[flop] == name]
        high, toggles = net_activity(netlist.instances[name][1]["GATE"])
        records.append({
            "kind": "gate", "unit": units[name], "scope": common_scope(members or [name]),
            "registers": " ".join(sorted({register_name(flop) for flop in members})),
            "width": len(members), "select": netlist.instances[name][1]["GATE"], "load_value": 1, "duty": high,
            "toggles_per_cycle": toggles * period_s, "below_gate": name, "break_even": float("nan"),
            "decision": "gated", "saving_mw": float("nan"),
        })
    records.sort(key=lambda record: (record["kind"] != "mux", -record["width"], record["scope"], record["select"]))

    with open(args.csv, "w") as file:
        file.write("# Generated by scripts/enable_banks.py (make power-record), do not edit: "
                   f"python3 {' '.join(sys.argv)}\n")
        columns = ["kind", "unit", "scope", "registers", "width", "select", "load_value", "duty",
                   "toggles_per_cycle", "below_gate", "break_even", "decision", "saving_mw"]
        file.write(",".join(columns) + "\n")
        for record in records:
            values = []
            for column in columns:
                value = record[column]
                if isinstance(value, float):
                    value = "inf" if value == float("inf") else f"{value:.4f}"
                value = str(value)
                values.append(f'"{value}"' if "," in value or " " in value else value)
            file.write(",".join(values) + "\n")

    # summary
    muxes = [record for record in records if record["kind"] == "mux"]
    gated = [record for record in records if record["kind"] == "gate"]
    unit_names = [unit for unit in UNIT_ORDER if any(record["unit"] == unit for record in records)]
    unit_names += sorted({record["unit"] for record in records} - set(unit_names))
    lines = []
    lines.append(f"registers: {len(flops)}; held by a feedback mux: {len(enable_found)} in {len(muxes)} banks, "
                 f"{sum(1 for record in muxes if ' ' in record['select'])} of them with two or three load "
                 f"conditions; below the {len(gated)} gates: {sum(record['width'] for record in gated)}")
    lines.append(f"synthesis named {len(enable_named)} enable registers: {len(enable_named & enable_found)} found "
                 f"here, not found: {', '.join(sorted(enable_named - enable_found)) or 'none'}; found but named "
                 f"plainly: {len(enable_found - enable_named)}")
    lines.append(f"energy per cycle at {args.clock_slew} ns clock slew, {VOLTAGE} V: gate clock pin and load "
                 f"{energies.gate_clock:.4f} pJ, clock tree per sink {energies.tree:.4f} pJ, flop clock pin and load "
                 f"{energies.flop['sg13g2_sdfrbpq_1']:.4f} pJ, gated clock out {energies.gated_clock(0.02):.4f} pJ "
                 f"(load 0.02 pF), mux select toggle {energies.mux_select:.4f} pJ")
    lines.append("break-even width without select toggles: " + ", ".join(
        f"duty {duty:.2f}: {energies.break_even(['sg13g2_sdfrbpq_1'], duty, 0.0):.2f}"
        for duty in (0.0, 0.1, 0.25, 0.5, 0.75, 0.9)))
    lines.append(f"estimated flood saving of the banks to gate: "
                 f"{sum(record['saving_mw'] for record in muxes if record['decision'] == 'gate'):.2f} mW "
                 f"(clock pins, clock tree and mux selects, less the gates)")
    lanes = [record for record in muxes if record["unit"].startswith("lane")]
    per_channel = sum(record["width"] for record in lanes if ".g_channel[" in record["scope"])
    lines.append(f"lanes: {per_channel} flops in per-channel banks, "
                 f"{sum(record['width'] for record in lanes) - per_channel} in lane-wide ones")
    summary_rows = []
    for unit in unit_names:
        mine = [record for record in muxes if record["unit"] == unit]
        gate = [record for record in mine if record["decision"] == "gate"]
        keep = [record for record in mine if record["decision"] == "keep mux"]
        done = [record for record in gated if record["unit"] == unit]
        summary_rows.append([unit, len(mine), sum(record["width"] for record in mine),
                             len(gate), sum(record["width"] for record in gate),
                             len(keep), sum(record["width"] for record in keep),
                             sum(1 for record in mine if record["below_gate"] != "-"),
                             len(done), sum(record["width"] for record in done)])
    totals = ["total"] + [sum(row[column] for row in summary_rows) for column in range(1, 10)]
    header = ["unit", "mux banks", "flops", "gate: banks", "flops", "keep mux: banks", "flops",
              "banks below a gate", "gates (1.1)", "flops"]
    with open(args.summary, "w") as file:
        file.write("\n".join(lines) + "\n")
        table("Enable banks by unit", header, summary_rows + [totals], file)
    print("\n".join(lines))
    table("Enable banks by unit", header, summary_rows + [totals], sys.stdout)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except InputError as error:
        sys.exit(f"enable_banks: {error}")
