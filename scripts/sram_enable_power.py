#!/usr/bin/env python3
"""SRAM enable counts of a workload, and macro power from counted edges and from independent duty cycles"""
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

from activity_sram import liberty_groups, scalar

STATES = [(men, wen, ren) for men in (0, 1) for wen in (0, 1) for ren in (0, 1)]


class InputError(Exception):
    pass


class Macro:
    """Internal power entries of every input pin of one macro, as (when, rise, fall)"""

    def __init__(self, path):
        if not Path(path).is_file():
            raise InputError(f"no Liberty file {path}")
        library = liberty_groups(Path(path).read_text())[3][0]
        cells = [group for group in library[3] if group[0] == "cell"]
        if len(cells) != 1:
            raise InputError(f"{path} holds {len(cells)} cells, expected one")
        self.name = cells[0][1]
        self.powers = defaultdict(list)
        pins = []
        for group in cells[0][3]:
            if group[0] == "pin":
                pins.append((group, group[2].get("direction")))
            elif group[0] == "bus":
                pins += [(child, group[2].get("direction")) for child in group[3] if child[0] == "pin"]
        for pin, direction in pins:
            if pin[2].get("direction", direction) != "input":
                continue
            name = pin[1].split("[")[0]
            for power in pin[3]:
                if power[0] == "internal_power":
                    entry = (power[2].get("when", ""), scalar(power, "rise_power"), scalar(power, "fall_power"))
                    if entry not in self.powers[name]:
                        self.powers[name].append(entry)


def when_duty(expression, duty):
    """Chance that a when condition holds, taking every pin as independent of the others"""
    tokens = re.findall(r"\w+|[!&|()*+']", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return 1.0 - primary()
        if token == "(":
            value = either()
            if take() != ")":
                raise InputError(f"unbalanced when {expression!r}")
        elif token in ("0", "1"):
            value = float(token)
        elif token in duty:
            value = duty[token]
        else:
            raise InputError(f"when {expression!r} names {token}, which has no duty")
        while peek() == "'":
            take()
            value = 1.0 - value
        return value

    def both():
        value = primary()
        while peek() in ("&", "*"):
            take()
            value *= primary()
        return value

    def either():
        value = both()
        while peek() in ("|", "+"):
            take()
            other = both()
            value = value + other - value * other
        return value

    if not tokens:
        return 1.0
    value = either()
    if peek() is not None:
        raise InputError(f"cannot read when {expression!r}")
    return value


def saif_nets(path, scope):
    """Duty and toggle count of every net below the scope, and the window length in seconds"""
    text = Path(path).read_text()
    unit = re.search(r"\(TIMESCALE\s+([0-9.]+)\s*(fs|ps|ns)\)", text)
    duration = float(re.search(r"\(DURATION\s+([0-9.]+)\)", text).group(1))
    seconds = duration * float(unit.group(1)) * {"fs": 1e-15, "ps": 1e-12, "ns": 1e-9}[unit.group(2)]
    marker = f"(INSTANCE {scope.split('/')[-1]}\n"
    if marker not in text:
        raise InputError(f"{path} has no instance {scope}")
    nets = {}
    pattern = r"^\((\S+) \(T0 \d+\) \(T1 (\d+)\) \(TX \d+\) \(TC (\d+)\)\)"
    for name, high, count in re.findall(pattern, text.split(marker, 1)[1], re.M):
        nets[name.replace("\\", "")] = (int(high) / duration, int(count))
    return nets, seconds


def macro_pins(netlist, masters):
    """Each macro instance's pins as lists of nets or constants, most significant bit first"""
    text = Path(netlist).read_text()
    found = {}
    pattern = re.compile(r"^\s*(" + "|".join(masters) + r")\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
    for master, instance, body in pattern.findall(text):
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\(\s*(\{.*?\}|[^()]*?)\s*\)(?=\s*(?:,|$))", body, re.S):
            pins[pin] = [item.strip().lstrip("\\") for item in value.strip("{}").split(",") if item.strip()]
        found[instance.lstrip("\\")] = (master, pins)
    return found


def activity(item, nets):
    """Duty and toggle count of one pin connection, a net or a constant"""
    constant = re.fullmatch(r"\d*'[bh]([01])", item)
    if constant:
        return float(constant.group(1)), 0
    if item not in nets:
        raise InputError(f"net {item} has no activity")
    return nets[item]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--counts", required=True, help="sram_counts.tsv of the activity run")
    parser.add_argument("--saif", required=True, help="nets.saif of the same run")
    parser.add_argument("--scope", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", action="append", required=True, help="fast-corner Liberty of each macro")
    parser.add_argument("--signoff", help="sign-off's instances.tsv, for its macro powers")
    args = parser.parse_args()

    macros = {macro.name: macro for macro in map(Macro, args.lib)}
    nets, seconds = saif_nets(args.saif, args.scope)
    instances = macro_pins(args.netlist, list(macros))
    if not instances:
        raise InputError(f"no instance of {', '.join(macros)} in {args.netlist}")

    # Edges by state, the BIST pins as a port of their own
    edges = defaultdict(lambda: defaultdict(int))
    for line in Path(args.counts).read_text().splitlines()[1:]:
        instance, port, mode, men, wen, ren, count = line.split("\t")
        if instance not in instances:
            raise InputError(f"counted SRAM {instance} is not in {args.netlist}")
        port = f"{port}_BIST" if mode == "bist" else port
        edges[instance, port][int(men), int(wen), int(ren)] += int(count)
    uncounted = sorted(set(instances) - {instance for instance, port in edges})
    if uncounted:
        raise InputError(f"no access counts for {uncounted[0]}")

    signoff = {}
    if args.signoff:
        for line in Path(args.signoff).read_text().splitlines()[1:]:
            fields = line.split("\t")
            if fields[1] in macros:
                signoff[fields[0]] = float(fields[2])
        missing = set(instances) - set(signoff)
        if missing:
            raise InputError(f"{args.signoff} has no power for {sorted(missing)[0]}")

    # Counted: each edge pays the energy of its own state. Independent: each when of
    # every input pin is weighted by the product of its pins' duties and the pin's toggle
    # rate, with the mean of rise and fall energy, as the timing view does.
    counted = {}
    independent = {}
    for instance, (master, pins) in instances.items():
        macro = macros[master]
        duty = {pin: activity(pins[pin][0], nets)[0] for pin in pins if len(pins[pin]) == 1}
        for port in {key[1] for key in edges if key[0] == instance}:
            energy = 0.0
            for (men, wen, ren), count in edges[instance, port].items():
                state = {f"{port}_MEN": men, f"{port}_WEN": wen, f"{port}_REN": ren}
                energy += count * sum(rise for when, rise, fall in macro.powers[f"{port}_CLK"]
                                      if when_duty(when, state) == 1.0)
            counted[instance, port] = 1e-9 * energy / seconds
        for pin, entries in macro.powers.items():
            energy = 0.0
            for item in pins.get(pin, []):
                energy += activity(item, nets)[1] * sum((rise + fall) / 2 * when_duty(when, duty)
                                                        for when, rise, fall in entries)
            independent[instance, pin] = 1e-9 * energy / seconds

    print(f"window {1e6 * seconds:.3f} us")
    print("port\tedges\t" + "\t".join(f"men{men}wen{wen}ren{ren}" for men, wen, ren in STATES) +
          "\tmen_duty\twen_duty\tren_duty\tmen_ne_wen\tmen_ne_ren\tmen_net\twen_net\tren_net"
          "\tcounted_clk_mw\tindependent_clk_mw")
    for (instance, port), counts in sorted(edges.items()):
        pins = instances[instance][1]
        duties = [activity(pins[f"{port}_{name}"][0], nets)[0] for name in ("MEN", "WEN", "REN")]
        differ_wen = sum(count for state, count in counts.items() if state[0] != state[1])
        differ_ren = sum(count for state, count in counts.items() if state[0] != state[2])
        print(f"{instance}.{port}\t{sum(counts.values())}\t" + "\t".join(str(counts[state]) for state in STATES) +
              "\t" + "\t".join(f"{duty:.6f}" for duty in duties) + f"\t{differ_wen}\t{differ_ren}\t" +
              "\t".join(pins[f"{port}_{name}"][0] for name in ("MEN", "WEN", "REN")) +
              f"\t{counted[instance, port]:.4f}\t{independent[instance, f'{port}_CLK']:.4f}")

    print("instance\tcounted_clk_mw\tindependent_clk_mw\tindependent_inputs_mw\tsignoff_internal_mw")
    sums = [0.0, 0.0, 0.0, 0.0]
    for instance in sorted(instances):
        clocks = [f"{port}_CLK" for key, port in edges if key == instance]
        row = [sum(value for key, value in counted.items() if key[0] == instance),
               sum(independent[instance, clock] for clock in clocks),
               sum(value for key, value in independent.items() if key[0] == instance),
               1e3 * signoff.get(instance, float("nan"))]
        sums = [total + value for total, value in zip(sums, row)]
        print(instance + "\t" + "\t".join(f"{value:.4f}" for value in row))
    print("all\t" + "\t".join(f"{value:.4f}" for value in sums))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (InputError, OSError, KeyError, ValueError, AttributeError) as error:
        sys.exit(f"sram_enable_power: {error}")
