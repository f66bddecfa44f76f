#!/usr/bin/env python3
"""Every sequential cell output of a gate-level netlist, written as a SystemVerilog include for a testbench"""
import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
parser.add_argument("--netlist", required=True)
parser.add_argument("--liberty", action="append", required=True,
                    help="Liberty of the cells, pads and macros; a cell with ff, latch or statetable is a register, "
                         "one with a memory group a memory")
parser.add_argument("--reset-sync", action="append", default=[],
                    help="instance path of a reset synchronizer, whose two flops are named stage1_reg and stage2_reg")
parser.add_argument("--scope", default="dut", help="instance of the netlist in the testbench")
parser.add_argument("--include", required=True, help="SystemVerilog include to write")
parser.add_argument("--list", required=True, help="table of the outputs to write, with each register's clock source")
args = parser.parse_args()


def fail(message):
    sys.exit(f"sequential_outputs: {message}")


# ---- Liberty ----
def groups(text):
    """Groups at the top level of text as (kind, name, body)"""
    found = []
    depth = 0
    for token in re.finditer(r"(\w+)\s*\(([^()]*)\)\s*\{|\{|\}", text):
        if token.group(1) is not None:
            if depth == 0:
                found.append([token.group(1), token.group(2).strip().strip('"'), token.end(), None])
            depth += 1
        elif token.group(0) == "{":
            depth += 1
        else:
            depth -= 1
            if depth == 0 and found and found[-1][3] is None:
                found[-1][3] = token.start()
    return [(kind, name, text[start:end]) for kind, name, start, end in found if end is not None]


def own_text(body):
    """Attributes of a group without those of the groups inside it"""
    for _, _, inner in groups(body):
        body = body.replace(inner, "")
    return body


class Cell:
    def __init__(self, body):
        inner = {kind for kind, _, _ in groups(body)}
        self.kind = ("memory" if "memory" in inner else
                     "register" if inner & {"ff", "latch", "statetable", "ff_bank", "latch_bank"} else "logic")
        self.outputs = []
        self.inputs = []
        self.functions = {}
        self.clock_pin = None
        for kind, name, group in groups(body):
            if kind not in ("pin", "bus"):
                continue
            text = own_text(group)
            if re.search(r"\bdirection\s*:\s*\"?output", text):
                self.outputs.append(name)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", text)
                if function:
                    self.functions[name] = function.group(1)
            elif re.search(r"\bdirection\s*:\s*\"?input", text):
                self.inputs.append(name)
            if re.search(r"\bclock_gate_clock_pin\s*:\s*\"?true", text):
                self.clock_pin = name

    def source_pin(self):
        """The input that a buffer, inverter, pad or mux in function mode passes on, and whether it inverts"""
        if self.clock_pin:
            return self.clock_pin, False
        if len(self.functions) != 1:
            return None, False
        function = next(iter(self.functions.values()))
        used = [pin for pin in self.inputs if re.search(rf"\b{re.escape(pin)}\b", function)]
        if len(used) == 1:
            return used[0], "!" in function or "'" in function
        # the select of every clock and test mux is test_mode, 0 in function mode
        return ("A0" if "A0" in used and "S" in used else None), False


cells = {}
for path in args.liberty:
    if not Path(path).is_file():
        fail(f"no Liberty {path}")
    text = re.sub(r"/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    for library in groups(text):
        for kind, name, body in groups(library[2]):
            if kind == "cell":
                cells[name] = Cell(body)
if not any(cell.kind == "register" for cell in cells.values()):
    fail("no sequential cells in the Liberty files")

# ---- netlist ----
netlist = Path(args.netlist)
if not netlist.is_file():
    fail(f"no netlist {netlist}")
instances = {}
drivers = {}
for cell, instance, body in re.findall(r"^\s*([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", netlist.read_text(), re.M | re.S):
    if cell not in cells:
        continue
    instance = instance.lstrip("\\")
    pins = {}
    for pin, nets in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body):
        names = [net.lstrip("\\") for net in re.findall(r"\\\S+|\d+'[bdh]\w+|[\w$.\[\]]+", nets)]
        if names:
            pins[pin] = names
        if pin in cells[cell].outputs:
            for net in names:
                drivers[net] = instance
    instances[instance] = (cell, pins)


def source(net, gates=None):
    """Register, port or logic output that drives net, through buffers, clock gates and muxes, as
    (name, output pin or None for a port, whether an odd number of inverters lies between).
    The clock gates passed are added to gates, nearest first."""
    inverted = False
    for _ in range(256):
        instance = drivers.get(net)
        if instance is None:
            return net, None, inverted
        cell, pins = instances[instance]
        pin, inverts = None, False
        if cells[cell].kind != "register" or cells[cell].clock_pin:
            pin, inverts = cells[cell].source_pin()
        if pin is None or pin not in pins:
            output = next(name for name in cells[cell].outputs if net in pins.get(name, []))
            return instance, output, inverted
        inverted ^= inverts
        if cells[cell].clock_pin and gates is not None:
            gates.append(instance)
        net = pins[pin][0]
    return net, None, inverted


def reference(instance, pin):
    return f"{args.scope}.\\{instance} .{pin}"


memory_nets = {net for cell, pins in instances.values() if cells[cell].kind == "memory"
               for pin in cells[cell].outputs for net in pins.get(pin, [])}

# A register whose D input is a memory output copies the memory's words,
# which no reset clears, so a testbench checks it in reset only.
register_outputs = []
memory_data = []
unloaded = []
memory_outputs = []
clocks = {}
resets = {}
roots = {}
gated = {}
for instance, (cell, pins) in instances.items():
    kind = cells[cell].kind
    if kind == "memory":
        memory_outputs += [(instance, cell, pin) for pin in cells[cell].outputs]
    if kind != "register":
        continue
    used = [pin for pin in cells[cell].outputs if pin in pins]
    if not used:
        unloaded.append((instance, cell))
        continue
    clock = pins.get(cells[cell].clock_pin or "CLK")
    gates = []
    clocks[instance] = source(clock[0], gates)[0] if clock else "-"
    reset = pins.get("RESET_B")
    if reset:
        resets[instance] = source(reset[0])
        # a tied reset pin is listed, not watched
        if "'" not in reset[0]:
            roots.setdefault(resets[instance], len(roots))
        if gates:
            gated.setdefault(gates[0], set()).add(resets[instance])
    if set(pins.get("D", [])) & memory_nets:
        memory_data += range(len(register_outputs), len(register_outputs) + len(used))
    register_outputs += [(instance, cell, pin) for pin in used]
if not register_outputs:
    fail(f"no registers found in {netlist}")

# A clock gate has no reset of its own and takes that of the registers it
# clocks, when they share one.
for gate, gate_resets in gated.items():
    if len(gate_resets) == 1 and gate not in resets:
        resets[gate] = next(iter(gate_resets))

sync_flops = []
for path in args.reset_sync:
    for stage in ("stage1_reg", "stage2_reg"):
        found = sorted(name for name in clocks if name.startswith(f"{path}.{stage}"))
        if len(found) != 1:
            fail(f"{len(found)} flops named {path}.{stage}* in {netlist}")
        sync_flops.append(found[0])


# ---- include ----
def strings(values):
    return ",\n    ".join(f'"{value}"' for value in values)


def concatenation(values):
    # bit i of the vector is entry i of the names
    return ",\n    ".join(reversed(values))


lines = [f"// Sequential outputs of {netlist.name}, written by scripts/sequential_outputs.py",
         f"localparam int REGISTER_COUNT = {len(register_outputs)};",
         "localparam string REGISTER_NAMES [REGISTER_COUNT] = '{",
         "    " + strings(f"{instance}.{pin}" for instance, _, pin in register_outputs) + "};",
         "",
         "function automatic logic [REGISTER_COUNT-1:0] register_values();",
         "  return {" + concatenation([reference(instance, pin) for instance, _, pin in register_outputs]) + "};",
         "endfunction",
         "",
         f"localparam int MEMORY_DATA_COUNT = {max(len(memory_data), 1)};",
         "localparam int MEMORY_DATA [MEMORY_DATA_COUNT] = '{"
         + (", ".join(str(index) for index in memory_data) if memory_data else "-1") + "};",
         "",
         f"localparam int MEMORY_COUNT = {max(len(memory_outputs), 1)};"]
if memory_outputs:
    lines += ["localparam string MEMORY_NAMES [MEMORY_COUNT] = '{",
              "    " + strings(f"{instance}.{pin}" for instance, _, pin in memory_outputs) + "};",
              "",
              "function automatic void memory_unknown(output int bits [MEMORY_COUNT]);"]
    lines += [f"  bits[{index}] = $countbits({reference(instance, pin)}, 1'bx, 1'bz);"
              for index, (instance, _, pin) in enumerate(memory_outputs)]
    lines += ["endfunction"]
else:
    lines += ["localparam string MEMORY_NAMES [MEMORY_COUNT] = '{\"\"};",
              "",
              "function automatic void memory_unknown(output int bits [MEMORY_COUNT]);",
              "  bits[0] = 0;",
              "endfunction"]
lines += ["",
          f"localparam int SYNC_COUNT = {max(len(sync_flops), 1)};"]
if sync_flops:
    lines += ["localparam string SYNC_NAMES [SYNC_COUNT] = '{",
              "    " + strings(sync_flops) + "};",
              "wire [SYNC_COUNT-1:0] sync_clock = {" + concatenation([reference(flop, "CLK") for flop in sync_flops]) + "};",
              "wire [SYNC_COUNT-1:0] sync_reset = {"
              + concatenation([reference(flop, "RESET_B") for flop in sync_flops]) + "};"]
else:
    lines += ["localparam string SYNC_NAMES [SYNC_COUNT] = '{\"\"};",
              "wire [SYNC_COUNT-1:0] sync_clock = 1'b0;",
              "wire [SYNC_COUNT-1:0] sync_reset = 1'b1;"]


def root_reference(name, pin, inverted):
    # each entry is 0 while its registers are held in reset
    value = reference(name, pin) if pin else f"{args.scope}.{name}"
    return f"~{value}" if inverted else value


root_names = [f"{name}.{pin}" if pin else name for name, pin, _ in roots]
lines += ["",
          f"localparam int RESET_ROOT_COUNT = {len(roots)};",
          "localparam string RESET_ROOT_NAMES [RESET_ROOT_COUNT] = '{",
          "    " + strings(root_names) + "};",
          "wire [RESET_ROOT_COUNT-1:0] reset_root = {" + concatenation([root_reference(*root) for root in roots]) + "};"]
Path(args.include).write_text("\n".join(lines) + "\n")

# ---- table ----
# The scan source is the register that drives SCD, and its clock source, so
# that a check on a scan link between clock domains can be told apart.
loaded = set(memory_data)
with open(args.list, "w") as stream:
    stream.write("kind\tinstance\tcell\tpin\tclock\tscan_source\tscan_clock\treset\n")
    for index, (instance, cell, pin) in enumerate(register_outputs):
        kind = "memory_data" if index in loaded else "register"
        scan = instances[instance][1].get("SCD")
        scan_source = source(scan[0])[0] if scan else "-"
        scan_clock = clocks.get(scan_source, "-")
        reset = root_names[roots[resets[instance]]] if resets.get(instance) in roots else resets.get(instance, ["-"])[0]
        stream.write(f"{kind}\t{instance}\t{cell}\t{pin}\t{clocks[instance]}\t{scan_source}\t{scan_clock}\t{reset}\n")
    for instance, cell, pin in memory_outputs:
        stream.write(f"memory\t{instance}\t{cell}\t{pin}\t-\t-\t-\t-\n")
    for instance, cell in unloaded:
        stream.write(f"unloaded\t{instance}\t{cell}\t-\t-\t-\t-\t-\n")
    for flop in sync_flops:
        reset = root_names[roots[resets[flop]]]
        stream.write(f"reset_sync\t{flop}\t{instances[flop][0]}\tCLK RESET_B\t{clocks[flop]}\t-\t-\t{reset}\n")

register_cells = sorted({cell for _, cell, _ in register_outputs})
print(f"sequential_outputs: {len(register_outputs)} register outputs ({', '.join(register_cells)}), "
      f"{len(memory_data)} of them loaded from memories, {len(memory_outputs)} memory outputs, "
      f"{len(unloaded)} unloaded registers left out, {len(sync_flops)} reset synchronizer flops, {len(roots)} reset sources, "
      f"clock sources {', '.join(sorted(set(clocks.values())))}")
