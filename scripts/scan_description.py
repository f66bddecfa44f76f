#!/usr/bin/env python3
"""Scan description of the final netlist, each chain traced pin by pin and held to the documents"""
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--netlist", default="build/layout/final.v")
parser.add_argument("--chains", default="build/layout/scan_chains.txt")
parser.add_argument("--shift-sdc", default=ROOT / "constraints/shift.sdc")
parser.add_argument("--interface", default=ROOT / "doc/interface.rst")
parser.add_argument("--specification", default=ROOT / "doc/specification.rst")
parser.add_argument("--out", required=True)
args = parser.parse_args()

errors = []


def fail(message):
    sys.exit(f"scan_description: {message}")


def name_of(text):
    return text.strip().lstrip("\\").strip()


# ---- netlist ----
# Output pins of the kit's cells and pads. Every other pin is read as a load.
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "p2c", "L_HI", "L_LO"}
# cells that pass a value on unchanged or inverted, input pin and inversion
PASSING = [(re.compile(r"sg13g2_(buf|dlygate)\w*"), "A", 0), (re.compile(r"sg13g2_inv_\w+"), "A", 1)]

netlist = Path(args.netlist)
if not netlist.is_file():
    fail(f"no netlist {netlist}")
cells = {}
driver = {}
for cell, instance, body in re.findall(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);",
                                       netlist.read_text(), re.M | re.S):
    instance = name_of(instance)
    pins = {pin: name_of(net) for pin, net in re.findall(r"\.(\w+)\(\s*(.*?)\s*\)\s*(?=,|$)", body, re.S)}
    cells[instance] = (cell, pins)
    for pin, net in pins.items():
        if pin in OUTPUTS and net:
            driver[net] = (instance, pin)

pad_of_port = {}
for instance, (cell, pins) in cells.items():
    if cell.startswith("sg13g2_IOPad") and "pad" in pins:
        pad_of_port[pins["pad"]] = instance


def pad_net(port, pin):
    if port not in pad_of_port:
        fail(f"no pad for port {port}")
    return cells[pad_of_port[port]][1][pin]


def source_of(net, through_mux=None):
    """First cell behind a net that does more than pass it on: (instance, pin, inversions).

    through_mux maps a select net to the value it holds, so that a mux on it is
    passed through the selected input.
    """
    inversions = 0
    for _ in range(64):
        if net not in driver:
            return None, net, inversions
        instance, pin = driver[net]
        cell, pins = cells[instance]
        step = next(((input_pin, invert) for pattern, input_pin, invert in PASSING if pattern.fullmatch(cell)), None)
        if step:
            net = pins[step[0]]
            inversions += step[1]
        elif through_mux and re.fullmatch(r"sg13g2_mux2_\d+", cell):
            select = through_mux(pins["S"])
            if select is None:
                return instance, pin, inversions
            net = pins["A1" if select else "A0"]
        elif through_mux and re.fullmatch(r"sg13g2_(s)?lgcp_\d+", cell):
            net = pins["CLK"]
        else:
            return instance, pin, inversions
    fail(f"no source found within 64 cells behind {net}")


test_mode_net = pad_net("test_mode", "p2c")
scan_en_net = pad_net("scan_en", "p2c")
clk_net = pad_net("clk", "p2c")


def driven_by_pad(net, pad_output):
    """Inversions between a pad's output and this net, or None if the net does not come from it"""
    instance, pin, inversions = source_of(net)
    if instance is None and pin == pad_output:
        return inversions
    if instance and cells[instance][1].get(pin) == pad_output:
        return inversions
    return None


# ---- documents ----
interface = Path(args.interface).read_text()
scan_ins = re.search(r"``adc_data\[\d+:0\]``(?:\s+- .*\n)*?\s+- sample, unsigned; scan inputs (\d+) to (\d+)", interface)
scan_outs = re.search(r"``evt_data\[\d+:0\]``(?:\s+- .*\n)*?\s+- packet byte; scan outputs (\d+) to (\d+)", interface)
if not scan_ins or not scan_outs:
    fail(f"{args.interface} gives no scan inputs on adc_data or scan outputs on evt_data")
chain_count = int(scan_ins[2]) - int(scan_ins[1]) + 1
if (scan_outs[1], scan_outs[2]) != (scan_ins[1], scan_ins[2]):
    errors.append(f"interface: scan inputs {scan_ins[1]} to {scan_ins[2]}, outputs {scan_outs[1]} to {scan_outs[2]}")
documented_test_mode = re.search(r"``test_mode``(?:\s+- .*\n)*?\s+- (\d) for scan test", interface)
documented_period = re.search(r"of\s+the\s+([\d.]+)\s+ns\s+shift\s+period", interface)
if not documented_test_mode or not documented_period:
    fail(f"{args.interface} gives no test_mode value for scan or no shift period")
rst_n_held = re.search(r"holds\s+``rst_n``\s+high\s+during\s+shift", Path(args.specification).read_text())
if not rst_n_held:
    fail(f"{args.specification} does not say how rst_n is held during shift")

sdc = Path(args.shift_sdc).read_text()
variables = dict(re.findall(r"^set (\w+) ([\d.]+)\s*$", sdc, re.M))
clock = re.search(r"^create_clock -name (\w+) -period (\S+) \[get_ports (\w+)\]", sdc, re.M)
case = re.search(r"^set_case_analysis (\d) \[get_ports test_mode\]", sdc, re.M)
if not clock or not case:
    fail(f"{args.shift_sdc} creates no port clock or sets no test_mode")
clock_name, period_text, clock_port = clock.groups()
period = float(variables.get(period_text.lstrip("$"), period_text)) if period_text.startswith("$") else float(period_text)
test_mode = int(case[1])
if re.search(r"set_case_analysis \d \[get_ports scan_en\]", sdc):
    errors.append(f"{args.shift_sdc} holds scan_en, which shift and capture both need free")
if test_mode != int(documented_test_mode[1]):
    errors.append(f"shift constraints hold test_mode at {test_mode}, the interface gives {documented_test_mode[1]}")
if abs(period - float(documented_period[1])) > 1e-9:
    errors.append(f"shift clock period {period} ns, the interface gives {documented_period[1]} ns")
if clock_port != "clk":
    errors.append(f"shift clock enters at {clock_port}, not clk")

# ---- chain list ----
listed = {}
for line in Path(args.chains).read_text().splitlines():
    chain, instance = line.split()
    listed.setdefault(int(chain), []).append(instance.replace("\\", ""))
if sorted(listed) != list(range(chain_count)):
    fail(f"{args.chains} lists chains {sorted(listed)}, the interface gives 0 to {chain_count - 1}")
flops = {instance for instance, (cell, pins) in cells.items() if "SCD" in pins}
on_chains = Counter(instance for chain in listed.values() for instance in chain)
for instance in sorted(set(on_chains) - flops):
    errors.append(f"{instance} is listed but is no scan flop of the netlist")
for instance in sorted(flops - set(on_chains)):
    errors.append(f"scan flop {instance} is on no chain")
for instance, count in on_chains.items():
    if count > 1:
        errors.append(f"{instance} is listed {count} times")
lengths = {chain: len(listed[chain]) for chain in listed}
if max(lengths.values()) - min(lengths.values()) > 1:
    errors.append(f"chain lengths {min(lengths.values())} to {max(lengths.values())} differ by more than one")


def select_value(net):
    """Value of a mux select in test mode, or None if it is not test_mode"""
    inversions = driven_by_pad(net, test_mode_net)
    return None if inversions is None else test_mode ^ (inversions % 2)


# ---- each chain, link by link in the netlist ----
scan_en_values = Counter()
clock_edges = Counter()
for chain in range(chain_count):
    scan_in, scan_out = f"adc_data[{chain}]", f"evt_data[{chain}]"
    previous = (pad_of_port[scan_in], "p2c")
    for position, instance in enumerate(listed[chain], 1):
        if instance not in flops:
            break
        cell, pins = cells[instance]
        source, pin, inversions = source_of(pins["SCD"])
        found = (source, pin)
        if found != previous:
            errors.append(f"chain {chain} position {position}: {instance}/SCD comes from {found[0]}/{found[1]}, "
                          f"the list has {previous[0]}/{previous[1]}")
        if inversions % 2:
            errors.append(f"chain {chain} position {position}: the link into {instance} inverts")
        previous = (instance, "Q")

        enable = driven_by_pad(pins["SCE"], scan_en_net)
        if enable is None:
            errors.append(f"{instance}/SCE does not come from the scan_en pad")
        else:
            scan_en_values[1 ^ (enable % 2)] += 1

        clock_source, clock_pin, clock_inversions = source_of(pins["CLK"], through_mux=select_value)
        at_clk = (clock_source is None and clock_pin == clk_net) or \
                 (clock_source and cells[clock_source][1].get(clock_pin) == clk_net)
        if not at_clk:
            errors.append(f"{instance}/CLK comes from {clock_source}/{clock_pin} in test mode, not the clk pad")
        else:
            clock_edges["falling" if clock_inversions % 2 else "rising"] += 1

    # end of the chain: a test mux on test_mode in front of the scan output pad
    mux, mux_pin, inversions = source_of(pad_net(scan_out, "c2p"))
    mux_cell, mux_pins = cells[mux] if mux else ("", {})
    if not re.fullmatch(r"sg13g2_mux2_\d+", mux_cell):
        errors.append(f"chain {chain}: {scan_out} is driven by {mux} ({mux_cell}), not a test mux")
        continue
    scan_pin = next((pin for pin in ("A0", "A1") if source_of(mux_pins[pin])[:2] == previous), None)
    if scan_pin is None:
        errors.append(f"chain {chain}: the test mux {mux} before {scan_out} does not read {previous[0]}/Q")
        continue
    select = select_value(mux_pins["S"])
    if select is None:
        errors.append(f"chain {chain}: the test mux {mux} is not selected by test_mode")
    elif select != (scan_pin == "A1"):
        errors.append(f"chain {chain}: with test_mode at {test_mode} the mux {mux} passes the functional data")
    if inversions % 2:
        errors.append(f"chain {chain}: the path from the test mux to {scan_out} inverts")

if len(scan_en_values) != 1:
    errors.append(f"scan enables differ in polarity: {dict(scan_en_values)}")
if len(clock_edges) != 1:
    errors.append(f"flops see both clock edges in test mode: {dict(clock_edges)}")

if errors:
    print("\n".join(f"scan_description: {error}" for error in errors[:40]))
    sys.exit(f"scan_description: FAIL, {len(errors)} differences, {args.out} not written")

shift_value = next(iter(scan_en_values))
edge = next(iter(clock_edges))
lines = [
    f"# Scan chains of neva_fep, traced in {netlist.name}",
    "# Position 1 is the flop next to the scan input, so the first bit shifted in",
    "# reaches the scan output after as many clocks as the chain is long.",
    f"test_mode {test_mode}",
    f"scan_en {shift_value} shift, {1 - shift_value} capture",
    "rst_n 1",
    f"shift_clock {clock_name} port {clock_port} period_ns {period:g} edge {edge}",
    f"chains {chain_count}",
]
for chain in range(chain_count):
    lines += ["", f"chain {chain} scan_in adc_data[{chain}] scan_out evt_data[{chain}] length {lengths[chain]}"]
    lines += [f"{position} {instance} {cells[instance][0]}" for position, instance in enumerate(listed[chain], 1)]
out = Path(args.out)
out.parent.mkdir(parents=True, exist_ok=True)
out.write_text("\n".join(lines) + "\n")
print(f"scan_description: pass, {chain_count} chains of {min(lengths.values())} to {max(lengths.values())} flops, "
      f"{len(flops)} scan flops, every link traced in {netlist.name}, wrote {out}")
