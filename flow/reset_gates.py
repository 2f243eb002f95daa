"""Reset gates in front of the registers"""
import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist", help="Yosys JSON of the flattened design, every register a $_DFF_P_")
parser.add_argument("output", help="JSON of the top module with the reset gates")
parser.add_argument("--top", required=True)
parser.add_argument("--reset", required=True, help="active-low reset net")
parser.add_argument("--and-cell", required=True)
parser.add_argument("--or-cell", required=True)
parser.add_argument("--inverter", required=True)
arguments = parser.parse_args()

design = json.load(open(arguments.netlist))
module = design["modules"][arguments.top]
cells = module["cells"]
netnames = module["netnames"]
if arguments.reset not in netnames or len(netnames[arguments.reset]["bits"]) != 1:
    sys.exit(f"reset_gates: no one-bit net {arguments.reset} in {arguments.top}")
reset_bit = netnames[arguments.reset]["bits"][0]

# Index the generic gates by output
X = 2
drivers = {}
for name, cell in cells.items():
    if cell["type"] in ("$_AND_", "$_OR_", "$_XOR_", "$_NOT_", "$_MUX_"):
        drivers[cell["connections"]["Y"][0]] = cell
    elif cell["type"].startswith("$_") and cell["type"] != "$_DFF_P_":
        sys.exit(f"reset_gates: no rule for {cell['type']} ({name})")


def gate(cell, value):
    kind = cell["type"]
    if kind == "$_NOT_":
        a = value(cell["connections"]["A"][0])
        return X if a == X else 1 - a
    if kind == "$_MUX_":
        s = value(cell["connections"]["S"][0])
        a = value(cell["connections"]["A"][0])
        b = value(cell["connections"]["B"][0])
        if s == X:
            return a if a == b else X
        return b if s else a
    a = value(cell["connections"]["A"][0])
    b = value(cell["connections"]["B"][0])
    if kind == "$_AND_":
        return 0 if 0 in (a, b) else (X if X in (a, b) else 1)
    if kind == "$_OR_":
        return 1 if 1 in (a, b) else (X if X in (a, b) else 0)
    return X if X in (a, b) else a ^ b


# Evaluate a net with the reset low and every register, input and macro output unknown
values = {reset_bit: 0}


def value(bit):
    if bit in ("0", "1"):
        return int(bit)
    if isinstance(bit, str):
        return X
    stack = [bit]
    while stack:
        top = stack[-1]
        if top in values:
            stack.pop()
            continue
        cell = drivers.get(top)
        if cell is None:
            values[top] = X
            stack.pop()
            continue
        inputs = [b[0] for port, b in cell["connections"].items() if port != "Y"]
        missing = [b for b in inputs if isinstance(b, int) and b not in values]
        if missing:
            stack.extend(missing)
            continue
        values[top] = gate(cell, lambda b: values[b] if isinstance(b, int) else (int(b) if b in ("0", "1") else X))
        stack.pop()
    return values[bit]


# Find the registers that the reset decides
next_bit = 1 + max(b for net in netnames.values() for b in net["bits"] if isinstance(b, int))
resets = {0: [], 1: []}
for name, cell in cells.items():
    if cell["type"] == "$_DFF_P_":
        state = value(cell["connections"]["D"][0])
        if state != X:
            resets[state].append(name)
print(f"reset_gates: {len(resets[0])} registers reset to 0, {len(resets[1])} to 1, "
      f"{sum(c['type'] == '$_DFF_P_' for c in cells.values())} registers in all")


def add_cell(name, kind, connections):
    directions = {port: "output" if port == "Y" else "input" for port in connections}
    cells[name] = {"hide_name": 0, "type": kind, "parameters": {}, "attributes": {},
                   "port_directions": directions, "connections": {p: [b] for p, b in connections.items()}}


def add_net(name):
    global next_bit
    netnames[name] = {"hide_name": 0, "bits": [next_bit], "attributes": {}}
    next_bit += 1
    return next_bit - 1


# Put an AND with the reset, or an OR with its complement, last before each data pin
# The register then takes its reset value in four-state simulation whatever logic the mapper builds in front of it.
if resets[1]:
    reset_high = add_net("reset_gate_high")
    add_cell("reset_gate_inverter", arguments.inverter, {"A": reset_bit, "Y": reset_high})
for state, names in resets.items():
    for name in names:
        flop = cells[name]
        base = name.split("$_")[0]
        if not base or f"{base}.reset_gate" in cells:
            sys.exit(f"reset_gates: no unique name for a gate in front of {name}")
        gated = add_net(f"{base}.reset_gated")
        if state == 0:
            add_cell(f"{base}.reset_gate", arguments.and_cell, {"A": reset_bit, "B": flop["connections"]["D"][0], "Y": gated})
        else:
            add_cell(f"{base}.reset_gate", arguments.or_cell, {"A": reset_high, "B": flop["connections"]["D"][0], "Y": gated})
        flop["connections"]["D"] = [gated]

json.dump({"creator": design.get("creator", ""), "modules": {arguments.top: module}}, open(arguments.output, "w"))
