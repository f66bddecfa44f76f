#!/usr/bin/env python3
"""SRAM power of one workload from its access counts, pin toggles and the macros' Liberty"""
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path


def liberty_groups(text):
    """Nested groups of a Liberty file as (name, argument, attributes, children)"""
    # Some attributes of the kit's macros end at the line without a semicolon.
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    token = re.compile(r'\s*(?:(\w+)\s*\(([^)]*)\)\s*\{|(\w+)\s*:\s*("[^"]*"|[^;\n]*)\s*;?|(\w+)\s*\(([^)]*)\)\s*;|(\}))')
    root = ("root", "", {}, [])
    stack = [root]
    position = 0
    while True:
        match = token.match(text, position)
        if not match:
            break
        position = match.end()
        if match.group(1):
            group = (match.group(1), match.group(2).strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        elif match.group(3):
            stack[-1][2][match.group(3)] = match.group(4).strip().strip('"')
        elif match.group(5):
            stack[-1][2][match.group(5)] = match.group(6).strip().strip('"')
        elif match.group(7):
            stack.pop()
            if not stack:
                break
    if text[position:].strip():
        sys.exit(f"activity_sram: cannot read Liberty near {text[position:position + 60]!r}")
    return root


def scalar(group, name):
    for child in group[3]:
        if child[0] == name:
            return float(child[2].get("values", "0").strip('"').split(",")[0])
    return 0.0


class Macro:
    """Energies of one macro: per clock edge by state, per input toggle by pin"""

    def __init__(self, path):
        root = liberty_groups(Path(path).read_text())
        library = root[3][0]
        unit = library[2].get("leakage_power_unit", "1nW")
        scale = {"1nW": 1e-9, "1uW": 1e-6, "1pW": 1e-12, "1mW": 1e-3}[unit]
        cells = [group for group in library[3] if group[0] == "cell"]
        if len(cells) != 1:
            sys.exit(f"activity_sram: {path} holds {len(cells)} cells, expected one")
        cell = cells[0]
        self.name = cell[1]
        self.leakage = float(cell[2].get("cell_leakage_power", 0.0)) * scale
        self.clock = {}
        self.toggle = {}
        pins = []
        for group in cell[3]:
            if group[0] == "pin":
                pins.append(group)
            elif group[0] == "bus":
                # A bus pin takes its direction from the bus, where the kit's Liberty gives it
                for child in group[3]:
                    if child[0] == "pin":
                        pins.append((child[0], child[1], {**group[2], **child[2]}, child[3]))
        for pin in pins:
            name = pin[1].split("[")[0]
            powers = [child for child in pin[3] if child[0] == "internal_power"]
            if pin[2].get("clock") == "true":
                self.clock[name] = [(power[2].get("when", "1"), scalar(power, "rise_power")) for power in powers]
            elif pin[2].get("direction") == "input" and powers:
                # The state of MEN at each toggle is not known, so the larger variant is taken.
                energy = max((scalar(power, "rise_power") + scalar(power, "fall_power")) / 2 for power in powers)
                self.toggle[name] = max(energy, self.toggle.get(name, 0.0))

    def access_energy(self, clock, values):
        """Rising-edge energy of a clock pin in pJ with the named pins at the given values"""
        total = 0.0
        for when, energy in self.clock[clock]:
            expression = re.sub(r"\b[A-Z]\w*\b", lambda match: str(values[match.group(0)]), when)
            expression = expression.replace("!", " not ").replace("&", " and ").replace("|", " or ")
            if eval(expression, {"__builtins__": {}}):
                total += energy
        return total


def saif_toggles(path, scope):
    text = Path(path).read_text()
    unit = re.search(r"\(TIMESCALE\s+([0-9.]+)\s*(fs|ps|ns)\)", text)
    seconds = float(re.search(r"\(DURATION\s+([0-9.]+)\)", text).group(1)) * float(unit.group(1)) * \
        {"fs": 1e-15, "ps": 1e-12, "ns": 1e-9}[unit.group(2)]
    section = text.split(f"(INSTANCE {scope.split('/')[-1]}\n", 1)[1]
    toggles = {}
    for name, count in re.findall(r"^\((\S+) \(T0 \d+\) \(T1 \d+\) \(TX \d+\) \(TC (\d+)\)\)", section, re.M):
        toggles[name.replace("\\", "")] = int(count)
    return toggles, seconds


def macro_connections(netlist, masters):
    """Nets on each input pin of every macro instance in the netlist"""
    text = Path(netlist).read_text()
    found = {}
    pattern = re.compile(r"^\s*(" + "|".join(masters) + r")\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
    for master, instance, body in pattern.findall(text):
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\(\s*(\{.*?\}|[^()]*?)\s*\)(?=\s*(?:,|$))", body, re.S):
            items = [item.strip() for item in value.strip("{}").split(",")]
            pins[pin] = [item.lstrip("\\") for item in items if item and "'" not in item]
        found[instance.lstrip("\\")] = (master, pins)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--counts", required=True, help="sram_counts.tsv of the activity run")
    parser.add_argument("--saif", required=True)
    parser.add_argument("--scope", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", action="append", required=True, help="fast-corner Liberty of each macro")
    parser.add_argument("--out", required=True, help="table of instance powers")
    args = parser.parse_args()

    macros = {macro.name: macro for macro in map(Macro, args.lib)}
    toggles, seconds = saif_toggles(args.saif, args.scope)
    instances = macro_connections(args.netlist, list(macros))
    if not instances:
        sys.exit(f"activity_sram: no instance of {', '.join(macros)} in {args.netlist}")

    access = defaultdict(float)
    cycles = defaultdict(int)
    lines = Path(args.counts).read_text().splitlines()[1:]
    for line in lines:
        instance, port, pins, men, wen, ren, count = line.split("\t")
        if instance not in instances:
            sys.exit(f"activity_sram: counted SRAM {instance} is not in {args.netlist}")
        macro = macros[instances[instance][0]]
        prefix = f"{port}_BIST_" if pins == "bist" else f"{port}_"
        values = {f"{prefix}MEN": int(men), f"{prefix}WEN": int(wen), f"{prefix}REN": int(ren)}
        access[instance] += int(count) * macro.access_energy(f"{prefix}CLK", values)
        if int(men) and (int(wen) or int(ren)):
            cycles[instance, port] += int(count)

    counted = {line.split("\t")[0] for line in lines}
    rows = []
    for instance, (master, pins) in sorted(instances.items()):
        if instance not in counted:
            sys.exit(f"activity_sram: no access counts for {instance}")
        macro = macros[master]
        missing = [net for pin in pins for net in pins[pin] if pin in macro.toggle and net not in toggles]
        if missing:
            sys.exit(f"activity_sram: {len(missing)} nets on {instance} have no activity, first {missing[0]}")
        pin_energy = sum(toggles[net] * macro.toggle[pin] for pin in pins if pin in macro.toggle for net in pins[pin])
        dynamic = (access[instance] + pin_energy) * 1e-12 / seconds
        ports = sorted({key[1] for key in cycles if key[0] == instance})
        enabled = " ".join(f"{port}:{cycles[instance, port]}" for port in ports) or "-"
        rows.append((instance, master, enabled, access[instance] * 1e-12 / seconds, pin_energy * 1e-12 / seconds,
                     macro.leakage, dynamic + macro.leakage))

    with open(args.out, "w") as table:
        table.write("instance\tmaster\tenabled_cycles\taccess_w\tpins_w\tleakage_w\ttotal_w\n")
        for instance, master, enabled, access_w, pins_w, leakage, total in rows:
            table.write(f"{instance}\t{master}\t{enabled}\t{access_w:.6e}\t{pins_w:.6e}\t{leakage:.6e}\t{total:.6e}\n")
    total = sum(row[-1] for row in rows)
    print(f"activity_sram: {len(rows)} SRAMs, {1e3 * total:.3f} mW over {1e6 * seconds:.3f} us "
          f"(accesses {1e3 * sum(row[3] for row in rows):.3f} mW, pins {1e3 * sum(row[4] for row in rows):.3f} mW)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
