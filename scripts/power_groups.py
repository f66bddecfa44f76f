#!/usr/bin/env python3
"""Flood power of a signed-off layout by group and by unit, from sign-off's instance powers"""
import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

from activity_sram import liberty_groups

GROUPS = ("clock network", "sequential", "combinational", "SRAM", "pads")
UNIT_ORDER = ("lane 0", "lane 1", "regs", "bias maps", "adc_rx", "ingress", "sequencer", "packetizer", "fifo",
              "evt_tx", "spi_if", "mbist", "clocks and resets", "clock tree", "pads", "spare", "filler")
CORE_UNITS = {
    "u_regs": "regs", "u_adc": "adc_rx", "u_ingress": "ingress", "u_seq": "sequencer", "u_pack": "packetizer",
    "u_fifo": "fifo", "u_evt": "evt_tx", "u_spi": "spi_if", "u_mbist": "mbist", "u_clocks": "clocks and resets",
}


class InputError(Exception):
    pass


# ---- Liberty ----

class Library:
    """Pins, functions and kinds of the cells in a set of Liberty files"""

    def __init__(self, paths):
        self.cells = {}
        self.groups = {}
        for path in paths:
            if not Path(path).is_file():
                raise InputError(f"no Liberty file {path}")
            root = liberty_groups(Path(path).read_text())
            for library in root[3]:
                for cell in library[3]:
                    if cell[0] == "cell":
                        self.add(cell)

    def add(self, cell):
        pins = {}
        buses = set()
        for group in cell[3]:
            if group[0] == "pin":
                pins[group[1]] = group[2]
            elif group[0] == "bus":
                buses.add(group[1])
                pins[group[1]] = group[2]
                for pin in group[3]:
                    if pin[0] == "pin":
                        pins[pin[1]] = {**group[2], **pin[2]}
        kinds = {group[0] for group in cell[3]}
        self.cells[cell[1]] = {
            "pins": pins,
            "buses": buses,
            "sequential": bool(kinds & {"ff", "latch", "statetable", "ff_bank", "latch_bank"}),
            "clock_gate": "clock_gating_integrated_cell" in cell[2],
            "pad": cell[2].get("pad_cell") == "true" or cell[1].startswith("sg13g2_IOPad"),
        }
        self.groups[cell[1]] = cell

    def direction(self, cell, pin):
        pins = self.cells[cell]["pins"]
        attributes = pins.get(pin) or pins.get(pin.split("[")[0])
        if attributes is None:
            raise InputError(f"cell {cell} has no pin {pin} in the Liberty")
        return attributes.get("direction", "input")

    def inputs(self, cell):
        return [name for name, pin in self.cells[cell]["pins"].items() if pin.get("direction") == "input"]

    def logic(self, cell):
        """The output pin and its compiled function of a single-output combinational cell"""
        info = self.cells[cell]
        outputs = [name for name, pin in info["pins"].items() if pin.get("direction") == "output"]
        if info["sequential"] or info["pad"] or len(outputs) != 1 or "function" not in info["pins"][outputs[0]]:
            return None
        if "logic" not in info:
            info["logic"] = (outputs[0], compile_function(info["pins"][outputs[0]]["function"]))
        return info["logic"]

    def truth(self, cell):
        """Output of every input combination, the first input as the lowest bit"""
        names = self.inputs(cell)
        _, function = self.logic(cell)
        mask = (1 << (1 << len(names))) - 1
        values = {name: sum(1 << row for row in range(1 << len(names)) if row >> bit & 1)
                  for bit, name in enumerate(names)}
        return names, function(values, mask)

    def is_buffer(self, cell):
        """A cell that repeats or inverts its one input"""
        if self.logic(cell) is None or len(self.inputs(cell)) != 1:
            return None
        return {0b10: "buffer", 0b01: "inverter"}.get(self.truth(cell)[1])

    def mux_data_pins(self, cell):
        """Data pins of a two-input multiplexer, for clock muxes"""
        if self.logic(cell) is None or sorted(self.inputs(cell)) != ["A0", "A1", "S"]:
            return ()
        names, table = self.truth(cell)
        expected = 0
        for row in range(8):
            bits = {name: row >> bit & 1 for bit, name in enumerate(names)}
            expected |= (bits["A1"] if bits["S"] else bits["A0"]) << row
        return ("A0", "A1") if table == expected else ()


def compile_function(text):
    """A Liberty function as a Python function of bit vectors held in integers"""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!*&+|^()']|\s+", text)
    if "".join(tokens) != text:
        raise InputError(f"cannot read the function {text!r}")
    code = []
    previous = None
    for token in tokens:
        if token.isspace():
            continue
        operand = token[0].isalpha() or token[0] in "_01" or token == "("
        if operand and previous in ("operand", ")"):
            code.append("&")
        if token == "'":
            raise InputError(f"postfix negation in {text!r} is not handled")
        if token[0].isalpha() or token[0] == "_":
            code.append(f"values[{token!r}]")
        elif token in "01":
            code.append("mask" if token == "1" else "0")
        else:
            code.append({"!": "~", "*": "&", "+": "|"}.get(token, token))
        previous = ")" if token == ")" else "operand" if operand and token != "(" else "operator"
    expression = "".join(code)
    return eval(f"lambda values, mask: ({expression}) & mask", {"__builtins__": {}})


# ---- netlist ----

ESCAPED = r"\\\S+\s"
PLAIN = r"[A-Za-z_][\w$]*(?:\[\d+\])?"
NAME = rf"(?:{ESCAPED}|{PLAIN})"


def clean(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def net_items(text):
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        if not text.endswith("}"):
            raise InputError(f"cannot read the concatenation {text[:60]!r}")
        return [item for part in text[1:-1].split(",") for item in net_items(part)]
    if re.fullmatch(r"\d+'[bh][0-9a-fA-FxzXZ]+", text):
        return [f"constant {text}"]
    if not re.fullmatch(rf"(?:\\\S+|{PLAIN})", text):
        raise InputError(f"cannot read the net {text[:60]!r}")
    return [clean(text)]


class Netlist:
    """A flat gate-level Verilog netlist: ports, and each instance's cell and pin nets"""

    def __init__(self, path, library):
        if not Path(path).is_file():
            raise InputError(f"no netlist {path}")
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
        self.ports = {}
        self.instances = {}
        modules = 0
        for statement in self.statements(text):
            statement = statement.strip()
            if not statement:
                continue
            words = statement.split(None, 1)
            if words[0] == "module":
                modules += 1
                if modules > 1:
                    raise InputError(f"{path} holds more than one module, it must be flat")
                continue
            if words[0] == "endmodule":
                continue
            if words[0] in ("input", "output", "inout", "wire"):
                declaration = rf"(\w+)\s*(?:\[(\d+):(\d+)\])?\s*({NAME}(?:\s*,\s*{NAME})*)\s*"
                match = re.fullmatch(declaration, statement + " ", re.S)
                if not match:
                    raise InputError(f"cannot read the declaration {statement[:80]!r}")
                if words[0] != "wire":
                    for name in match.group(4).split(","):
                        self.ports[clean(name)] = words[0]
                continue
            if words[0] == "assign":
                raise InputError(f"assign statements are not handled: {statement[:80]!r}")
            match = re.fullmatch(rf"(\w+)\s+({NAME})\s*\((.*)\)", statement, re.S)
            if not match:
                raise InputError(f"cannot read the statement {statement[:80]!r}")
            cell, name, body = match.group(1), clean(match.group(2)), match.group(3)
            if cell not in library.cells:
                raise InputError(f"cell {cell} of {name} is not in the Liberty")
            pins = {}
            for pin_name, value in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", body, re.S):
                items = net_items(value)
                if pin_name in library.cells[cell]["buses"]:
                    for bit, item in enumerate(reversed(items)):
                        pins[f"{pin_name}[{bit}]"] = item
                elif len(items) == 1:
                    library.direction(cell, pin_name)
                    pins[pin_name] = items[0]
                elif items:
                    raise InputError(f"{name}: pin {pin_name} of {cell} is no bus but gets {len(items)} nets")
            leftover = re.sub(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", "", body).replace(",", "").strip()
            if leftover:
                raise InputError(f"cannot read the pins of {name}: {leftover[:60]!r}")
            self.instances[name] = (cell, pins)
        if modules != 1:
            raise InputError(f"no module in {path}")
        self.library = library
        self.drivers = {}
        self.loads = defaultdict(list)
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if net.startswith("constant"):
                    continue
                if library.direction(cell, pin) == "output":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    @staticmethod
    def statements(text):
        """Statements split at semicolons that are not inside an escaped name"""
        statement = []
        position = 0
        for match in re.finditer(r"\\\S+|;", text):
            if match.group(0) == ";":
                statement.append(text[position:match.start()])
                yield "".join(statement)
                statement = []
                position = match.end()
        tail = text[position:].strip()
        if tail:
            yield tail

    def output_pins(self, name):
        cell, pins = self.instances[name]
        return [pin for pin in pins if self.library.direction(cell, pin) == "output"]


# ---- clock network ----

def clock_network(netlist):
    """Cells that carry a clock: buffers, inverters, gates and muxes on clock nets.

    The clock inputs are found by walking back from every clock pin to a pad.
    From there the clocks are followed forward, as the timer propagates them,
    so that forwarded clocks (ccd_clk, evt_clk) are counted as well. Returns
    each cell's kind (tree, gate, mux), the gate above it if any, and whether
    it drives anything but other clock cells (a leaf).
    """
    library = netlist.library

    def clock_step(name, pin):
        """Output pins that a clock on this input pin reaches"""
        cell = netlist.instances[name][0]
        info = library.cells[cell]
        if info["clock_gate"]:
            return ("gate", ["GCLK"]) if pin == "CLK" else (None, [])
        if info["pad"] or library.logic(cell) is None:
            return None, []
        if library.is_buffer(cell):
            return "tree", netlist.output_pins(name)
        if pin in library.mux_data_pins(cell):
            return "mux", netlist.output_pins(name)
        return None, []

    roots = set()
    pending = []
    for name, (cell, pins) in netlist.instances.items():
        info = library.cells[cell]
        for pin, net in pins.items():
            attributes = info["pins"].get(pin) or info["pins"].get(pin.split("[")[0], {})
            if attributes.get("clock") == "true" and not info["clock_gate"] and not net.startswith("constant"):
                pending.append(net)
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen or net not in netlist.drivers:
            continue
        seen.add(net)
        name, _ = netlist.drivers[net]
        cell, pins = netlist.instances[name]
        if library.cells[cell]["pad"]:
            roots.add(net)
        for pin, value in pins.items():
            if library.direction(cell, pin) != "output" and clock_step(name, pin)[0]:
                pending.append(value)

    cells = {}
    above = {}
    leaf = set()
    front = [(net, None) for net in roots]
    while front:
        net, gate = front.pop()
        for load, pin in netlist.loads.get(net, []):
            kind, outputs = clock_step(load, pin)
            if kind is None or load in cells:
                continue
            cells[load] = kind
            if gate:
                above[load] = gate
            for output in outputs:
                front.append((netlist.instances[load][1][output], load if kind == "gate" else gate))
    for name in cells:
        for pin in netlist.output_pins(name):
            if any(load not in cells for load, _ in netlist.loads.get(netlist.instances[name][1][pin], [])):
                leaf.add(name)
    return {name: (kind, above.get(name), name in leaf) for name, kind in cells.items()}


# ---- units ----

def named_unit(name, cell, library):
    if cell.startswith(("sg13g2_Corner", "sg13g2_Filler", "bondpad")) or name.startswith("u_pads."):
        return "pads"
    if cell.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna")):
        return "filler"
    if library.cells[cell]["pad"]:
        return "pads"
    if name.startswith("spare_"):
        return "spare"
    match = re.match(r"u_core\.(?:g_lane\[(\d+)\]\.u_lane|(g_bias)\[\d+\]\.u_bias|(u_\w+?))(?:\.|$)", name)
    if not match:
        return None
    if match.group(1) is not None:
        return f"lane {match.group(1)}"
    if match.group(2):
        return "bias maps"
    top = match.group(3)
    if top in CORE_UNITS:
        return CORE_UNITS[top]
    if re.fullmatch(r"u_\w+_(reset|clk_mux|bypass|sck_mux)", top):
        return "clocks and resets"
    raise InputError(f"instance {name} lies in {top}, which is no known unit of fep_core")


def assign_units(netlist, clock_cells, extra=()):
    """Each instance's unit. Cells without a unit in their name go with the
    registers they feed, or failing that with the cells that feed them."""
    library = netlist.library
    units = {}
    for name, (cell, _) in netlist.instances.items():
        unit = named_unit(name, cell, library)
        if unit is None and name in clock_cells:
            unit = "clock tree"
        if unit is not None:
            units[name] = unit
    for name, cell in extra:
        units.setdefault(name, named_unit(name, cell, library) or "filler")

    votes = {}

    def by_loads(start):
        stack = [start]
        while stack:
            name = stack[-1]
            if name in units or name in votes:
                stack.pop()
                continue
            waiting = []
            for pin in netlist.output_pins(name):
                for load, _ in netlist.loads.get(netlist.instances[name][1][pin], []):
                    if load not in units and load not in votes:
                        waiting.append(load)
            if waiting:
                stack += waiting
                continue
            tally = Counter()
            for pin in netlist.output_pins(name):
                for load, _ in netlist.loads.get(netlist.instances[name][1][pin], []):
                    tally.update({units[load]: 1} if load in units else votes[load])
            votes[name] = tally
            stack.pop()

    for name in netlist.instances:
        if name not in units:
            by_loads(name)
    for name, tally in votes.items():
        if tally:
            units[name] = tally.most_common(1)[0][0]
    for name in [name for name in netlist.instances if name not in units]:
        cell, pins = netlist.instances[name]
        tally = Counter(units.get(netlist.drivers.get(net, (None,))[0]) for pin, net in pins.items()
                        if library.direction(cell, pin) != "output")
        tally.pop(None, None)
        units[name] = tally.most_common(1)[0][0] if tally else "clocks and resets"
    return units


# ---- sign-off's folder ----

def read_instances(path):
    if not Path(path).is_file():
        raise InputError(f"no instance powers {path}")
    rows = {}
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise InputError(f"{path}: unexpected header {lines[0][:80] if lines else ''!r}")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            rows[fields[0]] = (fields[1], *map(float, fields[2:]))
        except ValueError:
            raise InputError(f"{path}:{number}: cannot read {line[:80]!r}") from None
    return rows


def read_signoff_groups(path):
    """Sign-off's own cell groups from its clocks log"""
    if not Path(path).is_file():
        raise InputError(f"no clock log {path}")
    groups = defaultdict(set)
    finished = False
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split(" ", 2)
        if words[0] == "GROUP" and len(words) == 3 and words[1] in ("sequential", "clock"):
            groups[words[1]].add(words[2])
        elif words[0] == "CLOCK" and len(line.split()) == 4:
            continue
        elif line == "SCRIPT FINISHED":
            finished = True
        else:
            raise InputError(f"{path}:{number}: cannot read {line[:80]!r}")
    if not finished:
        raise InputError(f"{path} did not finish")
    return groups


def read_pin_activity(path):
    """Toggle density (per second) of each pin that sign-off annotated, keyed instance.pin"""
    if not Path(path).is_file():
        raise InputError(f"no activity file {path}")
    density = {}
    pattern = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        match = pattern.fullmatch(line)
        if match:
            density[match.group(1).replace("\\", "")] = float(match.group(2))
        elif not re.match(r"foreach |    |\}$", line):
            raise InputError(f"{path}:{number}: cannot read {line[:80]!r}")
    return density


def clock_pin_energy(library, cell, slew):
    """Energy in pJ of one rise and one fall at the clock pin, from the table without a condition"""
    group = library.groups[cell]
    for pin in group[3]:
        if pin[0] != "pin" or pin[2].get("clock") != "true":
            continue
        powers = [child for child in pin[3] if child[0] == "internal_power" and "when" not in child[2]]
        if not powers:
            raise InputError(f"{cell}/{pin[1]} has no unconditional internal power")
        return sum(table_value(table, slew) for table in powers[0][3] if table[0] in ("rise_power", "fall_power"))
    raise InputError(f"{cell} has no clock pin")


def table_value(table, slew, load=None):
    """One-dimensional interpolation on index_1 (slew); a 2-D table is read at the given load"""
    # The Liberty reader keeps a table's rows as one string without its outer quotes.
    values = [[float(value) for value in row.split(",")] for row in
              re.split(r'"\s*,\s*"', table[2]["values"].replace("\\", ""))]
    if "index_1" not in table[2]:
        return values[0][0]
    index_1 = [float(value) for value in table[2]["index_1"].strip('"').split(",")]
    if len(values) == 1:
        row = values[0]
    else:
        index_2 = [float(value) for value in table[2]["index_2"].strip('"').split(",")]
        row = [interpolate(index_2, line, load) for line in values]
    return interpolate(index_1, row, slew)


def interpolate(index, values, point):
    for low in range(len(index) - 1):
        if point <= index[low + 1] or low == len(index) - 2:
            share = (point - index[low]) / (index[low + 1] - index[low])
            return values[low] + share * (values[low + 1] - values[low])
    return values[0]


# ---- report ----

def group_of(name, cell, library, clock_cells):
    # The pad ring's corner, filler and bond pad cells have no Liberty.
    if cell.startswith(("sg13g2_Corner", "sg13g2_Filler", "bondpad")):
        return "pads"
    info = library.cells.get(cell)
    if info is None:
        raise InputError(f"cell {cell} of {name} is not in the Liberty")
    if info["pad"]:
        return "pads"
    if cell.startswith("RM_IHPSG13"):
        return "SRAM"
    if name in clock_cells:
        return "clock network"
    if info["sequential"]:
        return "sequential"
    return "combinational"


def table(title, header, rows, out):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    print(f"\n{title}", file=out)
    for row in [header] + rows:
        print("  ".join(str(value).rjust(width) if column else str(value).ljust(width)
                        for column, (value, width) in enumerate(zip(row, widths))), file=out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--power", required=True, help="sign-off's power folder (instances.tsv, clocks.log)")
    parser.add_argument("--activity", required=True, help="sign-off's activity.tcl of the same run")
    parser.add_argument("--netlist", required=True, help="final.v of the layout")
    parser.add_argument("--lib", action="append", required=True, help="fast-corner Liberty, every cell and macro")
    parser.add_argument("--clock-slew", type=float, default=0.05, help="slew at the register clock pins, ns")
    parser.add_argument("--out", required=True, help="folder for groups.tsv, units.tsv and clock.tsv")
    args = parser.parse_args()

    library = Library(args.lib)
    netlist = Netlist(args.netlist, library)
    rows = read_instances(Path(args.power) / "instances.tsv")
    signoff = read_signoff_groups(Path(args.power) / "clocks.log")
    density = read_pin_activity(args.activity)
    clock_cells = clock_network(netlist)

    missing = [name for name in netlist.instances if name not in rows]
    if missing:
        raise InputError(f"{len(missing)} instances of the netlist have no power, first {missing[0]}")
    extra = [(name, row[0]) for name, row in rows.items() if name not in netlist.instances]
    for name, cell in extra:
        if not cell.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna", "sg13g2_Filler", "sg13g2_Corner",
                                "bondpad")):
            raise InputError(f"{name} ({cell}) has a power but is not in the netlist")
    units = assign_units(netlist, clock_cells, extra)

    power = defaultdict(float)
    by_unit = defaultdict(float)
    groups = {}
    for name, (cell, internal, switching, leakage, total) in rows.items():
        group = group_of(name, cell, library, clock_cells)
        groups[name] = group
        power[group] += total
        by_unit[units[name], group] += total
    total = sum(power.values())

    # sign-off's own split: macros, then pads, then cells with a clocked output, then registers
    own = defaultdict(float)
    for name, (cell, *_, value) in rows.items():
        if groups[name] in ("SRAM", "pads"):
            own[groups[name]] += value
        elif name in signoff["clock"]:
            own["clock network"] += value
        elif name in signoff["sequential"]:
            own["sequential"] += value
        else:
            own["combinational"] += value
    core_clock = {name for name in signoff["clock"] if groups.get(name) != "pads"}
    only_ours = sorted(set(clock_cells) - core_clock)
    only_theirs = sorted(core_clock - set(clock_cells))

    # clock pins of the registers, from the Liberty and sign-off's activity
    pin_power = defaultdict(float)
    pin_count = Counter()
    for name, (cell, pins) in netlist.instances.items():
        info = library.cells[cell]
        if not info["sequential"] or info["clock_gate"] or cell.startswith("RM_IHPSG13") or name.startswith("spare_"):
            continue
        clock_pin = next(pin for pin, attributes in info["pins"].items() if attributes.get("clock") == "true")
        key = f"{name}.{clock_pin}"
        if key not in density:
            raise InputError(f"no activity for {key} in {args.activity}")
        kind = clock_cells.get(netlist.drivers.get(pins[clock_pin], (None,))[0], (None, None, None))
        place = "below a gate" if kind[1] else "ungated"
        pin_power[place] += clock_pin_energy(library, cell, args.clock_slew) * 1e-12 * density[key] / 2
        pin_count[place] += 1

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "groups.tsv", "w") as file:
        file.write("group\tpower_mw\tshare_pct\tsignoff_mw\n")
        for group in GROUPS:
            file.write(f"{group}\t{1e3 * power[group]:.3f}\t{100 * power[group] / total:.1f}\t{1e3 * own[group]:.3f}\n")
        file.write(f"total\t{1e3 * total:.3f}\t100.0\t{1e3 * sum(own.values()):.3f}\n")

    unit_names = [unit for unit in UNIT_ORDER if any(by_unit[unit, group] for group in GROUPS)]
    unit_names += sorted({unit for unit, _ in by_unit} - set(unit_names))
    with open(out / "units.tsv", "w") as file:
        file.write("unit\t" + "\t".join(f"{group.replace(' ', '_')}_mw" for group in GROUPS) + "\ttotal_mw\n")
        for unit in unit_names:
            values = [by_unit[unit, group] for group in GROUPS]
            file.write(unit + "".join(f"\t{1e3 * value:.3f}" for value in values) + f"\t{1e3 * sum(values):.3f}\n")

    split = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name, (kind, gate, leaf) in clock_cells.items():
        if kind == "gate":
            part = "clock gates"
        elif kind == "mux":
            part = "clock muxes"
        else:
            part = ("leaf" if leaf else "branch") + (" below a gate" if gate else " above the gates")
        _, internal, switching, leakage, value = rows[name]
        entry = split[part]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += value
    parts = ["branch above the gates", "leaf above the gates", "clock muxes", "clock gates",
             "branch below a gate", "leaf below a gate"]
    with open(out / "clock.tsv", "w") as file:
        file.write("part\tcells\tinternal_mw\tswitching_mw\ttotal_mw\n")
        for part in parts:
            count, internal, switching, value = split[part]
            file.write(f"{part}\t{count}\t{1e3 * internal:.3f}\t{1e3 * switching:.3f}\t{1e3 * value:.3f}\n")
        for place in ("ungated", "below a gate"):
            file.write(f"register clock pins, {place}\t{pin_count[place]}\t{1e3 * pin_power[place]:.3f}\t-\t-\n")

    report = sys.stdout
    table("Flood power by group", ["group", "mW", "share", "sign-off mW"],
          [[group, f"{1e3 * power[group]:.2f}", f"{100 * power[group] / total:.1f}%", f"{1e3 * own[group]:.2f}"]
           for group in GROUPS] + [["total", f"{1e3 * total:.2f}", "100.0%", f"{1e3 * sum(own.values()):.2f}"]],
          report)
    print(f"clock network cells: {len(clock_cells)} ours, {len(core_clock)} sign-off's, "
          f"{len(only_ours)} only ours, {len(only_theirs)} only sign-off's", file=report)
    table("Flood power by unit (mW)", ["unit", *GROUPS, "total"],
          [[unit, *[f"{1e3 * by_unit[unit, group]:.2f}" for group in GROUPS],
            f"{1e3 * sum(by_unit[unit, group] for group in GROUPS):.2f}"] for unit in unit_names], report)
    table("Clock network (mW)", ["part", "cells", "internal", "switching", "total"],
          [[part, split[part][0], *[f"{1e3 * value:.3f}" for value in split[part][1:]]] for part in parts], report)
    for place in ("ungated", "below a gate"):
        print(f"register clock pins, {place}: {pin_count[place]} registers, {1e3 * pin_power[place]:.2f} mW "
              f"(Liberty at {args.clock_slew} ns, in sequential)", file=report)
    if only_ours or only_theirs:
        print(f"power_groups: the clock network differs from sign-off's: only ours {only_ours[:3]}, "
              f"only sign-off's {only_theirs[:3]}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except InputError as error:
        sys.exit(f"power_groups: {error}")
